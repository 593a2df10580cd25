// Counter unit against a cycle model: random increments and accesses, reads
// and clears on every counter, a reset between passes
module tb_counters #(
  parameter int COUNTERS        = 60,
  parameter int INCREMENT_WIDTH = 1,
  parameter int PENDING_WIDTH   = 2,
  parameter bit PIPELINED       = 1'b1,
  parameter int GAP             = 24,
  parameter int CYCLES          = 400000
);

  localparam int INDEX_WIDTH = $clog2(COUNTERS);

  // The access's counter is taken this many cycles after select rises, and
  // the value is valid this many cycles after it.
  localparam int CUT     = PIPELINED ? 2 : 0;
  localparam int LATENCY = PIPELINED ? 5 : 1;

  localparam longint INCREMENT_MAX = (64'd1 << INCREMENT_WIDTH) - 1;

  logic clk = 1'b0, rst = 1'b1;
  always #4 clk = !clk;

  logic [INCREMENT_WIDTH-1:0] increment [COUNTERS];
  logic                       select = 1'b0, clear = 1'b0;
  logic [INDEX_WIDTH-1:0]     index = '0;
  logic [31:0]                value;
  logic                       value_valid;

  reg_counters #(.COUNTERS(COUNTERS), .INCREMENT_WIDTH(INCREMENT_WIDTH), .PENDING_WIDTH(PENDING_WIDTH),
                 .PIPELINED(PIPELINED)) dut (
    .clk, .rst, .increment, .select, .index, .clear, .value, .value_valid);

  int checks = 0, failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) $display("MISMATCH at %0t: %s", $time, message);
    end
  endtask

  // model
  longint count [COUNTERS];
  int     last_increment [COUNTERS];
  longint expected;

  string form = PIPELINED ? "pipelined" : "direct";
  int    cycle = 0, rise = -1, gap = 0, reads = 0, clears = 0, wraps = 0;
  bit    active = 1'b0, counting = 1'b1, accessing = 1'b1;

  task automatic choose_increments();
    for (int c = 0; c < COUNTERS; c++) begin
      increment[c] = '0;
      // Counters below a third count as fast as allowed, the others at random.
      if (counting && cycle - last_increment[c] >= GAP && (c < COUNTERS / 3 || $urandom_range(15) == 0)) begin
        increment[c] = INCREMENT_WIDTH'($urandom_range(32'(INCREMENT_MAX), 1));
        last_increment[c] = cycle;
      end
    end
  endtask

  // One cycle of the model: the access's cut, then the increments of the cycle.
  task automatic model_cycle();
    if (active && cycle == rise + CUT) begin
      if (clear) count[index] = 0;
      else       expected = count[index];
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (count[c] + longint'(increment[c]) > 64'hFFFF_FFFF) wraps++;
      count[c] = (count[c] + longint'(increment[c])) & 64'hFFFF_FFFF;
    end
  endtask

  // The access ends like the bridge's remote end: select falls in the cycle
  // after value_valid, and stays low for two cycles or more.
  task automatic drive_access();
    if (active) begin
      if (value_valid) begin
        check(cycle == rise + LATENCY, $sformatf("value valid %0d cycles after select, expected %0d", cycle - rise, LATENCY));
        if (!clear) begin
          check(64'(value) == expected, $sformatf("counter %0d read %0d, expected %0d", index, value, expected));
          reads++;
        end else
          clears++;
        active = 1'b0;
        gap = $urandom_range(20, 2);
      end else if (cycle >= rise + LATENCY) begin
        // abandoned like a timed-out access, so that a lost value cannot hang the run
        check(1'b0, $sformatf("no value %0d cycles after select", cycle - rise));
        active = 1'b0;
        gap = 2;
      end
    end else begin
      check(!value_valid, "value valid without an access");
      if (gap > 0) gap--;
      else if (accessing) begin
        active = 1'b1;
        rise   = cycle;
        index  = INDEX_WIDTH'($urandom_range(COUNTERS - 1));
        clear  = $urandom_range(3) == 0;
      end
    end
    select = active;
  endtask

  // one clock edge: the model takes the inputs of the cycle that ends
  task automatic step();
    @(posedge clk);
    model_cycle();
    cycle++;
    #1;
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
      drive_access();
      choose_increments();
    end
  endtask

  // no new increments or accesses, and every pending count folded in
  task automatic quiet();
    counting = 1'b0;
    accessing = 1'b0;
    while (active) run(1);
    run(2 * COUNTERS + 8);
  endtask

  task automatic resume();
    counting = 1'b1;
    accessing = 1'b1;
  endtask

  task automatic start_access(int target, bit clearing);
    active = 1'b1;
    rise   = cycle;
    index  = INDEX_WIDTH'(target);
    clear  = clearing;
    select = 1'b1;
  endtask

  // A read through the access path, checked against a given value.
  task automatic read_check(int target, longint want, string what);
    while (active) run(1);
    step();
    start_access(target, 1'b0);
    while (active) begin
      step();
      if (value_valid) check(64'(value) == want, $sformatf("%s: read %0d, expected %0d", what, value, want));
      drive_access();
    end
  endtask

  // A clear swept across one increment of one counter: an increment before
  // the cut is cleared, one in the cut's cycle or later is counted.
  task automatic clear_sweep(int target);
    for (int offset = -3; offset <= LATENCY + 2; offset++) begin
      longint want = (offset >= CUT) ? 1 : 0;
      quiet();
      for (int k = 0; k < LATENCY + 8; k++) begin
        step();
        if (k == 3) start_access(target, 1'b1);
        else        drive_access();
        for (int c = 0; c < COUNTERS; c++) increment[c] = '0;
        if (k == 3 + offset) increment[target] = INCREMENT_WIDTH'(1);
      end
      quiet();
      check(count[target] == want, $sformatf("model of the sweep at offset %0d counts %0d", offset, count[target]));
      read_check(target, want, $sformatf("counter cleared with an increment %0d cycles after select", offset));
    end
    resume();
  endtask

  initial begin
    for (int c = 0; c < COUNTERS; c++) begin
      increment[c] = '0;
      count[c] = 0;
      last_increment[c] = -GAP;
    end
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    run(CYCLES / 2);

    // a reset while nothing is pending keeps every count
    quiet();
    rst = 1'b1;
    run(5);
    rst = 1'b0;
    for (int c = 0; c < COUNTERS; c++) read_check(c, count[c], $sformatf("counter %0d after a reset", c));
    resume();
    run(CYCLES / 2);

    clear_sweep(0);
    clear_sweep(COUNTERS - 1);

    quiet();
    for (int c = 0; c < COUNTERS; c++) read_check(c, count[c], $sformatf("counter %0d at the end", c));

    $display("tb_counters: %0d counters, %0s form, %0d reads, %0d clears and %0d wraps in %0d cycles",
             COUNTERS, form, reads, clears, wraps, cycle);
    if (failures == 0) $display("tb_counters: PASS, %0d checks", checks);
    else               $display("tb_counters: FAIL, %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule

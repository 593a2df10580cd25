// Counter unit: increments given just before a reset of its domain
module tb_counters_reset #(
  parameter int COUNTERS        = 60,
  parameter int INCREMENT_WIDTH = 1,
  parameter int PENDING_WIDTH   = 2,
  parameter bit PIPELINED       = 1'b1,
  parameter int GAP             = 24
);

  localparam int INDEX_WIDTH = $clog2(COUNTERS);
  localparam int LATENCY     = PIPELINED ? 5 : 1;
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
      if (failures <= 30) $display("MISMATCH at %0t: %s", $time, message);
    end
  endtask

  // what each counter read last and what it was given since, modulo 2^32
  longint last_value [COUNTERS];
  longint rise [COUNTERS];

  task automatic cycles(int number);
    repeat (number) @(posedge clk);
    #1;
  endtask

  // one increment per counter in this cycle, zero for the others
  task automatic give(input int target, input longint amount);
    for (int c = 0; c < COUNTERS; c++) increment[c] = '0;
    increment[target] = INCREMENT_WIDTH'(amount);
    rise[target] += amount;
    cycles(1);
    increment[target] = '0;
  endtask

  // A reset of three cycles, asserted in the cycle after the last increment
  // plus delay, then time for the scan to pass every counter twice.
  task automatic reset_after(input int delay);
    cycles(delay);
    rst = 1'b1;
    cycles(3);
    rst = 1'b0;
    cycles(2 * COUNTERS + 8);
  endtask

  task automatic read_check(input int target, input string what);
    select = 1'b1;
    index = INDEX_WIDTH'(target);
    clear = 1'b0;
    for (int k = 0; k <= LATENCY + 2 && !value_valid; k++) cycles(1);
    check(value_valid === 1'b1, $sformatf("%s: no value for counter %0d", what, target));
    if (value_valid === 1'b1) begin
      longint seen = (64'(value) - last_value[target]) & 64'hFFFF_FFFF;
      check(seen == (rise[target] & 64'hFFFF_FFFF),
            $sformatf("%s: counter %0d rose by %0d, expected %0d", what, target, seen, rise[target] & 64'hFFFF_FFFF));
      last_value[target] = 64'(value);
      rise[target] = 0;
    end
    select = 1'b0;
    cycles(3);
  endtask

  int targets [3] = '{0, COUNTERS / 2, COUNTERS - 1};
  int lost = 0;

  initial begin
    for (int c = 0; c < COUNTERS; c++) begin
      increment[c] = '0;
      last_value[c] = 0;
      rise[c] = 0;
    end
    cycles(4);
    rst = 1'b0;
    cycles(2 * COUNTERS);

    // one counter, the reset 0 to COUNTERS + 5 cycles after its increment
    foreach (targets[t])
      for (int delay = 0; delay <= COUNTERS + 5; delay++) begin
        int failed;
        failed = failures;
        give(targets[t], INCREMENT_MAX);
        reset_after(delay);
        read_check(targets[t], $sformatf("reset %0d cycles after an increment", delay));
        if (failures != failed) lost++;
      end

    // every counter at the fastest allowed rate, then a reset
    for (int delay = 0; delay < 8; delay++) begin
      for (int step = 0; step < 2 * GAP; step++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          increment[c] = (step % GAP == 0) ? INCREMENT_WIDTH'($urandom_range(32'(INCREMENT_MAX), 1)) : '0;
          rise[c] += increment[c];
        end
        cycles(1);
      end
      for (int c = 0; c < COUNTERS; c++) increment[c] = '0;
      reset_after(delay);
      for (int c = 0; c < COUNTERS; c++)
        read_check(c, $sformatf("every counter counting, reset %0d cycles after", delay));
    end

    $display("tb_counters_reset: %0d counters, %0s form, %0d of %0d single resets lost the increment",
             COUNTERS, PIPELINED ? "pipelined" : "direct", lost, 3 * (COUNTERS + 6));
    if (failures == 0) $display("tb_counters_reset: PASS, %0d checks", checks);
    else               $display("tb_counters_reset: FAIL, %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule

// Core event counters: the counts of an event reported just before a core reset
`timescale 1ns / 1ps

module tb_core_counts
  import seeder_pkg::*;
#(
  parameter int VARIANT = 0
);

  localparam logic [7:0]  READ = 8'h02;
  localparam logic [31:0] IDENTIFIER = (VARIANT != 0) ? 32'h5EED000B : 32'h5EED000A;

  // core clock and reset under the names of the counting unit's ports
  logic control_clk = 1'b0, clk = 1'b0;

  initial forever #10.0 control_clk = !control_clk;
  initial begin #2.9; forever #6.25 clk = !clk; end

  logic port_down = 1'b1, core_down = 1'b1;
  logic control_rst, rst;

  reset_sync control_reset (.clk(control_clk), .async_reset(port_down), .reset(control_rst));
  reset_sync core_reset    (.clk(clk),         .async_reset(core_down), .reset(rst));

  // register port, core block and the unit that forms the increments
  logic             spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire              spi_miso;
  logic [3:0][3:0]  request_tag, ack_tag;
  logic [3:0][31:0] ack_data;
  logic [3:0]       remote_ready, remote_beat;
  logic             request_write, spy_freeze;
  logic [15:0]      request_address;
  logic [31:0]      request_data;
  logic [5:0]       soft_reset;
  logic [1:0]       machine_count = '0;

  always #12.5 machine_count <= machine_count + 2'd1;

  assign ack_tag[3:1]      = '0;
  assign ack_data[3:1]     = '0;
  assign remote_ready[3:1] = '0;
  assign remote_beat[3:1]  = '0;

  reg_port #(.VARIANT(VARIANT)) port (
    .clk(control_clk), .rst(control_rst),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .request_tag, .request_write, .request_address, .request_data,
    .ack_tag, .ack_data, .remote_ready, .remote_beat,
    .machine_lock(1'b1), .osc_lock(1'b1), .machine_beat(machine_count[1]),
    .domain_reset({5'd0, rst}), .soft_reset, .spy_freeze);

  count_report_t count_report = '0;
  logic          tx_record_valid = 1'b0;
  event_word_t   tx_event_word = '0;
  logic          flushed_toggle = 1'b0;
  logic [9:0]    increment [12];

  // Connected by name, so that the unit takes the core reset and the
  // transmitters' flushed-frame toggle only where it has those ports.
  core_counts counting (.*);

  logic [23:0] lane_enable;
  logic        drift_write;
  logic [13:0] drift_address;
  logic [4:0]  drift_data;

  core_regs #(.VARIANT(VARIANT)) core_block (
    .clk, .rst,
    .request_tag(request_tag[0]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[0]), .ack_data(ack_data[0]), .ready(remote_ready[0]), .beat(remote_beat[0]),
    .aligned(24'h0), .board(3'd0), .count_increment(increment), .lane_enable,
    .drift_write, .drift_address, .drift_data);

  // checks
  int checks = 0, errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  `include "spi_master.svh"

  logic [7:0] done;

  // counters in register order, with the rise each trial gives them
  localparam int COUNTERS = 12;
  localparam logic [15:0] ADDRESS [COUNTERS] = '{16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015,
                                                  16'h0016, 16'h0017, 16'h0019, 16'h001A, 16'h001B, 16'h001C};
  longint last_value [COUNTERS];
  longint rise [COUNTERS];

  task automatic read_counter(input int c, output longint value);
    logic [31:0] data;
    logic [7:0]  status;
    spi_frame(READ, ADDRESS[c], 32'h0, data, status);
    check(status === done, $sformatf("read of %04x ended with status %02x", ADDRESS[c], status));
    value = longint'(data);
  endtask

  // every counter must have risen by exactly its trial's amount, one line per trial
  task automatic compare(input string what);
    longint value;
    string  lost = "";
    for (int c = 0; c < COUNTERS; c++) begin
      read_counter(c, value);
      checks++;
      if (value - last_value[c] != rise[c]) begin
        errors++;
        lost = {lost, $sformatf(" %04x rose by %0d, expected %0d;", ADDRESS[c], value - last_value[c], rise[c])};
      end
      last_value[c] = value;
      rise[c] = 0;
    end
    if (lost != "") $display("MISMATCH at %0.1f ns: %s:%s", $realtime, what, lost);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // One event's reports at the spacing of the schedule, scaled down: the
  // router's report, the merge start 40 cycles later and the record 28
  // cycles after that. The event stops at the report named in last.
  typedef enum int {ROUTE, MERGE, RECORD} report_t;

  task automatic play_event(input report_t last);
    logic [9:0] drops;
    logic [7:0] left_out;
    bit         truncated, reload;

    drops = 10'($urandom_range(1023, 1));
    count_report.route_report = 1'b1;
    count_report.router_drops = drops;
    rise[1] += drops;
    core_cycles(1);
    count_report.route_report = 1'b0;
    count_report.router_drops = '0;
    if (last == ROUTE) return;

    core_cycles(39);
    count_report.merge_start = 1'b1;
    count_report.merge_mask = '1;
    for (int e = 0; e < ENGINES; e++) begin
      count_report.engine[e] = {$urandom(), 16'($urandom)};
      rise[2] += count_report.engine[e].bin_overflow;
      rise[3] += count_report.engine[e].middle_overflow;
      rise[4] += count_report.engine[e].pair_overflow;
      rise[5] += count_report.engine[e].queue_overflow;
      rise[6] += count_report.engine[e].line_overflow;
      rise[7] += count_report.engine[e].store_overflow;
    end
    core_cycles(1);
    count_report = '0;
    if (last == MERGE) return;

    // the left-out count of the reported case, the other fields at random
    core_cycles(27);
    left_out = 8'd62;
    truncated = 1'($urandom);
    reload = 1'($urandom);
    tx_record_valid = 1'b1;
    tx_event_word = {4'd0, left_out, 1'b0, reload, truncated, 3'($urandom), 6'($urandom_range(32)),
                     16'($urandom)};
    rise[0] += 1;
    rise[8] += left_out;
    rise[9] += truncated;
    rise[10] += reload;
    core_cycles(1);
    tx_record_valid = 1'b0;
    tx_event_word = '0;
  endtask

  // A core reset from a soft reset request: about 13 core cycles, released
  // through the domain's synchroniser.
  task automatic core_reset_pulse();
    core_down = 1'b1;
    core_cycles(13);
    core_down = 1'b0;
    core_cycles(30);
  endtask

  int trials = 0;

  initial begin
    logic [31:0] data;
    string       names [3] = '{"router report", "merge start", "record"};

    for (int c = 0; c < COUNTERS; c++) begin
      last_value[c] = 0;
      rise[c] = 0;
    end

    #100;
    core_down = 1'b0;
    port_down = 1'b0;
    #1000;
    spi_frame(READ, 16'h0000, 32'h0, data, done);
    check(data === IDENTIFIER, $sformatf("identifier read %08x with status %02x", data, done));
    compare("after power-up");

    // events that run to their record without a reset
    for (int i = 0; i < 4; i++) begin
      play_event(RECORD);
      core_cycles(40);
    end
    compare("four events without a reset");

    // a core reset 1 to 16 cycles after each kind of report, so that every
    // phase of the counters' scan is met
    for (int last = ROUTE; last <= RECORD; last++)
      for (int delay = 1; delay <= 16; delay++) begin
        play_event(report_t'(last));
        core_cycles(delay - 1);
        core_reset_pulse();
        compare($sformatf("core reset %0d core cycles after the %s", delay, names[last]));
        trials++;
      end

    $display("tb_core_counts: done status %02x, %0d core resets after an event's report", done, trials);
    if (errors == 0) $display("tb_core_counts: PASS, %0d checks", checks);
    else             $display("tb_core_counts: FAIL, %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #50ms;
    $display("tb_core_counts: FAIL, time-out");
    $finish;
  end

endmodule

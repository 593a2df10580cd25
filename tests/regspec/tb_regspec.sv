// Register port bench written from the interface document, not from the RTL
`timescale 1ns / 1ps

module tb_regspec #(
  parameter int VARIANT = 0
);

  // channel order of the bridge
  localparam int CORE = 0, RX_LEFT = 1, RX_RIGHT = 2, SRAM = 3;

  // domain order of the soft reset and status registers
  localparam int D_MACHINE = 0, D_CORE = 1, D_RX_LEFT = 2, D_RX_RIGHT = 3, D_TX = 4, D_SRAM = 5;

  localparam logic [7:0] WRITE = 8'h01, READ = 8'h02;
  localparam logic [7:0] DONE = 8'h04, TIMED_OUT = 8'h05, REFUSED = 8'h02, NO_REGISTER = 8'h03;

  // Clocks

  // The two PLLs are unrelated, so the half periods of the machine side are
  // chosen off the control grid and every phase relation gets visited.
  real control_half = 10.0, sram_half = 5.0;
  real machine_half = 12.503, core_half = 6.2515;
  real rx_left_half = 4.1671, rx_right_half = 4.1683, tx_half = 4.1677;

  logic control_clk = 0, sram_clk = 0, machine_clk = 0, core_clk = 0;
  logic rx_left_clk = 0, rx_right_clk = 0, tx_clk = 0;
  bit machine_run = 1, core_run = 1, rx_left_run = 1, rx_right_run = 1, tx_run = 1, sram_run = 1;

  initial forever begin #(control_half); control_clk = ~control_clk; end
  initial begin #1.3; forever begin #(sram_half); sram_clk = sram_run ? ~sram_clk : 1'b0; end end
  initial begin #0.7; forever begin #(machine_half); machine_clk = machine_run ? ~machine_clk : 1'b0; end end
  initial begin #2.9; forever begin #(core_half); core_clk = core_run ? ~core_clk : 1'b0; end end
  initial begin #0.4; forever begin #(rx_left_half); rx_left_clk = rx_left_run ? ~rx_left_clk : 1'b0; end end
  initial begin #3.1; forever begin #(rx_right_half); rx_right_clk = rx_right_run ? ~rx_right_clk : 1'b0; end end
  initial begin #1.9; forever begin #(tx_half); tx_clk = tx_run ? ~tx_clk : 1'b0; end end

  // Resets

  logic       control_raw_reset = 1;
  logic [1:0] control_stages;
  logic       control_rst;
  always @(posedge control_clk or posedge control_raw_reset)
    if (control_raw_reset) control_stages <= 2'b11;
    else                   control_stages <= {control_stages[0], 1'b0};
  assign control_rst = control_stages[1];

  logic [5:0] raw_reset = '1;
  logic [5:0] soft_reset;
  logic [5:0] reset_request;
  logic [5:0] domain_reset;
  wire  [5:0] domain_clock = {sram_clk, tx_clk, rx_right_clk, rx_left_clk, core_clk, machine_clk};
  assign reset_request = raw_reset | soft_reset;

  for (genvar d = 0; d < 6; d++) begin : reset_syncs
    logic [1:0] stages;
    always @(posedge domain_clock[d] or posedge reset_request[d])
      if (reset_request[d]) stages <= 2'b11;
      else                  stages <= {stages[0], 1'b0};
    assign domain_reset[d] = stages[1];
  end

  // Units under test

  logic spi_sck = 0, spi_cs_n = 1, spi_mosi = 0;
  logic spi_miso;

  logic [3:0][3:0]  request_tag;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_data;
  logic [3:0][3:0]  ack_tag_block, ack_tag_port;
  logic [3:0][31:0] ack_data;
  logic [3:0]       remote_ready, remote_beat;

  logic machine_lock = 1, osc_lock = 1;
  logic machine_beat = 0;
  logic spy_freeze;

  always @(posedge machine_clk) machine_beat <= ~machine_beat;

  // A held acknowledge models one that is lost on its way back.
  logic [3:0]      ack_hold = '0;
  logic [3:0][3:0] ack_frozen;
  always_comb
    for (int c = 0; c < 4; c++) ack_tag_port[c] = ack_hold[c] ? ack_frozen[c] : ack_tag_block[c];

  reg_port #(.VARIANT(VARIANT)) port (
    .clk(control_clk), .rst(control_rst),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .request_tag, .request_write, .request_address, .request_data,
    .ack_tag(ack_tag_port), .ack_data, .remote_ready, .remote_beat,
    .machine_lock, .osc_lock, .machine_beat, .domain_reset,
    .soft_reset, .spy_freeze
  );

  logic [23:0] aligned = 24'h000000;
  logic [2:0]  board = 3'd0;
  logic [9:0]  core_increment [12];
  logic [23:0] lane_enable;
  logic        drift_write;
  logic [13:0] drift_address;
  logic [4:0]  drift_data;

  core_regs #(.VARIANT(VARIANT)) core (
    .clk(core_clk), .rst(domain_reset[D_CORE]),
    .request_tag(request_tag[CORE]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag_block[CORE]), .ack_data(ack_data[CORE]),
    .ready(remote_ready[CORE]), .beat(remote_beat[CORE]),
    .aligned, .board, .count_increment(core_increment),
    .lane_enable, .drift_write, .drift_address, .drift_data
  );

  logic [4:0][11:0] rx_left_increment, rx_right_increment;

  rx_regs #(.FIRST_LANE(0)) rx_left (
    .clk(rx_left_clk), .rst(domain_reset[D_RX_LEFT]),
    .request_tag(request_tag[RX_LEFT]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag_block[RX_LEFT]), .ack_data(ack_data[RX_LEFT]),
    .ready(remote_ready[RX_LEFT]), .beat(remote_beat[RX_LEFT]),
    .crc_error(rx_left_increment[0]), .code_error(rx_left_increment[1]),
    .event_mismatch(rx_left_increment[2]), .missing_frame(rx_left_increment[3]),
    .realignment(rx_left_increment[4])
  );

  rx_regs #(.FIRST_LANE(12)) rx_right (
    .clk(rx_right_clk), .rst(domain_reset[D_RX_RIGHT]),
    .request_tag(request_tag[RX_RIGHT]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag_block[RX_RIGHT]), .ack_data(ack_data[RX_RIGHT]),
    .ready(remote_ready[RX_RIGHT]), .beat(remote_beat[RX_RIGHT]),
    .crc_error(rx_right_increment[0]), .code_error(rx_right_increment[1]),
    .event_mismatch(rx_right_increment[2]), .missing_frame(rx_right_increment[3]),
    .realignment(rx_right_increment[4])
  );

  logic [3:0]  accept_delay;
  logic [11:0] spy_pointer = 12'd0;
  logic [31:0] spy_wraps = 32'd0;
  logic        refused_accept, copy_mismatch;
  logic [19:0] read_address;
  logic [35:0] read_word;
  logic [19:0] read_word_address;
  logic        read_word_valid;

  sram_regs sram (
    .clk(sram_clk), .rst(domain_reset[D_SRAM]),
    .request_tag(request_tag[SRAM]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag_block[SRAM]), .ack_data(ack_data[SRAM]),
    .ready(remote_ready[SRAM]), .beat(remote_beat[SRAM]),
    .accept_delay, .spy_pointer, .spy_wraps, .refused_accept, .copy_mismatch,
    .read_address, .read_word, .read_word_address, .read_word_valid
  );

  // SRAM read window model

  // The controller fetches the word at read_address a few cycles later and
  // shows it with its address. A stall either drops the valid flag or keeps
  // showing the word of an older address.
  localparam int SRAM_LATENCY = 3;
  bit          sram_stall = 0;
  bit          sram_stall_keeps_old = 0;
  logic [19:0] sram_pipe [SRAM_LATENCY];

  function automatic logic [35:0] sram_word(logic [19:0] address);
    logic [31:0] mix = {12'h0, address} * 32'h9E3779B1 ^ 32'h13572468;
    return {address[3:0] ^ 4'h9, mix};
  endfunction

  always @(posedge sram_clk) begin
    if (!sram_stall) begin
      sram_pipe[0] <= read_address;
      for (int i = 1; i < SRAM_LATENCY; i++) sram_pipe[i] <= sram_pipe[i - 1];
      read_word         <= sram_word(sram_pipe[SRAM_LATENCY - 1]);
      read_word_address <= sram_pipe[SRAM_LATENCY - 1];
      read_word_valid   <= 1'b1;
    end else if (!sram_stall_keeps_old) begin
      read_word_valid <= 1'b0;
    end
  end

  // Checks and their groups

  int checks = 0, errors = 0;
  string group_name = "start";
  int group_checks = 0, group_errors = 0;
  string summary [$];

  function automatic void close_group();
    if (group_checks > 0)
      summary.push_back($sformatf("  %s: %0d checks, %0d failed", group_name, group_checks, group_errors));
    group_checks = 0;
    group_errors = 0;
  endfunction

  function automatic void group(string name);
    close_group();
    group_name = name;
    $display("[%t] %s", $realtime, name);
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    group_checks++;
    if (!ok) begin
      errors++;
      group_errors++;
      if (group_errors <= 20) $display("MISMATCH [%s] %s (at %t)", group_name, what, $realtime);
    end
  endfunction

  // Monitors at the blocks' ports

  // Per channel, in its own clock: the cycle number, the cycle at which a new
  // request tag is first sampled at the block, and the cycle in which the
  // block updates its acknowledge tag.
  longint      cycle [4];
  longint      arrival_cycle [4];
  longint      ack_cycle [4];
  logic [3:0]  seen_request [4];
  logic [3:0]  seen_ack [4];
  bit          was_in_reset [4];
  longint      release_cycle [4];
  longint      reset_start_cycle [4];

  // Counter increments, per channel and slot: an amount still to give, one
  // stream slot that counts every cycle with a recorded history, and a single
  // shot whose sampling cycle is recorded.
  localparam int SLOTS = 60;
  longint unsigned pending [4][SLOTS];
  int              stream_slot [4] = '{-1, -1, -1, -1};
  int              tracked_slot [4] = '{-1, -1, -1, -1};
  longint unsigned stream_sum [4];
  longint unsigned stream_history [4][$];
  longint          stream_first [4];
  int              shot_slot [4] = '{-1, -1, -1, -1};
  bit              shot_armed [4];
  longint          shot_cycle [4];
  bit              fixed_steps = 0;
  int unsigned     drive [4][SLOTS];
  int              spacing [4] = '{1, 1, 1, 1};
  longint          last_step [4][SLOTS];

  function automatic int slot_count(int c);
    return c == CORE ? 12 : (c == SRAM ? 2 : 60);
  endfunction

  function automatic int slot_limit(int c);
    return c == CORE ? 1023 : 1;
  endfunction

  function automatic void channel_step(int c, logic [3:0] request_now, logic [3:0] ack_now, logic in_reset);
    cycle[c]++;
    if (was_in_reset[c] && !in_reset) release_cycle[c] = cycle[c];
    if (!was_in_reset[c] && in_reset) reset_start_cycle[c] = cycle[c];
    was_in_reset[c] = in_reset;
    if (request_now !== seen_request[c]) begin
      seen_request[c] = request_now;
      arrival_cycle[c] = cycle[c];
    end
    if (ack_now !== seen_ack[c]) begin
      seen_ack[c] = ack_now;
      ack_cycle[c] = cycle[c] - 1;
    end

    // values sampled in this cycle
    if (stream_slot[c] >= 0) begin
      if (stream_history[c].size() == 0) stream_first[c] = cycle[c];
      stream_history[c].push_back(stream_sum[c]);
    end
    if (tracked_slot[c] >= 0) stream_sum[c] += drive[c][tracked_slot[c]];
    if (shot_slot[c] >= 0 && drive[c][shot_slot[c]] != 0) shot_cycle[c] = cycle[c];

    // values for the next cycle
    for (int s = 0; s < slot_count(c); s++) begin
      int unsigned step = 0;
      if (cycle[c] - last_step[c][s] < longint'(spacing[c])) begin
        drive[c][s] = 0;
        continue;
      end
      if (pending[c][s] > 0) begin
        if (pending[c][s] <= slot_limit(c)) step = int'(pending[c][s]);
        else if (fixed_steps) step = slot_limit(c);
        else step = 1 + $urandom % slot_limit(c);
        pending[c][s] -= step;
      end
      if (s == stream_slot[c]) step = 1 + $urandom % slot_limit(c);
      if (s == shot_slot[c] && shot_armed[c]) begin
        step = 1;
        shot_armed[c] = 0;
      end
      drive[c][s] = step;
      if (step != 0) last_step[c][s] = cycle[c];
    end
  endfunction

  always @(posedge core_clk) begin
    channel_step(CORE, request_tag[CORE], ack_tag_block[CORE], domain_reset[D_CORE]);
    for (int s = 0; s < 12; s++) core_increment[s] <= 10'(drive[CORE][s]);
  end

  always @(posedge rx_left_clk) begin
    channel_step(RX_LEFT, request_tag[RX_LEFT], ack_tag_block[RX_LEFT], domain_reset[D_RX_LEFT]);
    for (int s = 0; s < 60; s++) rx_left_increment[s % 5][s / 5] <= drive[RX_LEFT][s] != 0;
  end

  always @(posedge rx_right_clk) begin
    channel_step(RX_RIGHT, request_tag[RX_RIGHT], ack_tag_block[RX_RIGHT], domain_reset[D_RX_RIGHT]);
    for (int s = 0; s < 60; s++) rx_right_increment[s % 5][s / 5] <= drive[RX_RIGHT][s] != 0;
  end

  always @(posedge sram_clk) begin
    channel_step(SRAM, request_tag[SRAM], ack_tag_block[SRAM], domain_reset[D_SRAM]);
    refused_accept <= drive[SRAM][0] != 0;
    copy_mismatch  <= drive[SRAM][1] != 0;
  end

  function automatic logic [15:0] counter_address(int c, int s);
    logic [15:0] core_map [12] = '{16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015,
                                   16'h0016, 16'h0017, 16'h0019, 16'h001A, 16'h001B, 16'h001C};
    int lane = (c == RX_RIGHT ? 12 : 0) + s / 5;
    case (c)
      CORE:    return core_map[s];
      SRAM:    return 16'h2003 + 16'(s);
      default: return (s % 5 < 4) ? 16'h0100 + 16'(4 * lane + s % 5) : 16'h0180 + 16'(lane);
    endcase
  endfunction

  function automatic string channel_name(int c);
    case (c)
      CORE:     return "core";
      RX_LEFT:  return "link RX left";
      RX_RIGHT: return "link RX right";
      default:  return "SRAM";
    endcase
  endfunction

  function automatic int channel_domain(int c);
    return c == CORE ? D_CORE : (c == RX_LEFT ? D_RX_LEFT : (c == RX_RIGHT ? D_RX_RIGHT : D_SRAM));
  endfunction

  function automatic void set_run(int d, bit run);
    case (d)
      D_MACHINE:  machine_run = run;
      D_CORE:     core_run = run;
      D_RX_LEFT:  rx_left_run = run;
      D_RX_RIGHT: rx_right_run = run;
      D_TX:       tx_run = run;
      default:    sram_run = run;
    endcase
  endfunction

  // Soft reset pulses and domain resets seen

  int pulse_run [6], pulse_count [6], last_pulse [6], reset_count [6];

  always @(posedge control_clk)
    for (int d = 0; d < 6; d++)
      if (soft_reset[d]) pulse_run[d]++;
      else if (pulse_run[d] > 0) begin
        pulse_count[d]++;
        last_pulse[d] = pulse_run[d];
        pulse_run[d] = 0;
      end

  for (genvar d = 0; d < 6; d++) begin : reset_watch
    always @(posedge domain_reset[d]) reset_count[d]++;
  end

  function automatic void clear_pulse_record();
    for (int d = 0; d < 6; d++) begin
      pulse_count[d] = 0;
      last_pulse[d] = 0;
      reset_count[d] = 0;
    end
  endfunction

  // Drift table write strobes and lane enables as the units see them

  int          drift_writes = 0;
  logic [13:0] last_drift_address;
  logic [4:0]  last_drift_data;
  always @(posedge core_clk)
    if (drift_write) begin
      drift_writes++;
      last_drift_address = drift_address;
      last_drift_data = drift_data;
    end

  // SPI master

  real    sck_half = 50.0;
  real    spi_gap = 200.0;
  int     spi_bit = 99;
  real    last_rise;
  int     miso_early = 0, miso_late = 0;
  real    miso_soonest = 1.0e9, miso_latest = 0.0;

  // spi_miso may change only 40 to 60 ns after a rising spi_sck. The port
  // drives it from a control clock register, so it is looked at just after
  // every control clock edge.
  logic miso_seen = 0;
  real  since;
  always @(posedge control_clk) begin
    #0.5;
    if (spi_miso !== miso_seen && !spi_cs_n && spi_bit < 71) begin
      since = $realtime - 0.5 - last_rise;
      if ($test$plusargs("miso_trace") && miso_early + miso_late < 40)
        $display("  spi_miso to %b at %t, %0.2f ns after the rise of bit %0d", spi_miso, $realtime, since, spi_bit);
      if (since < miso_soonest) miso_soonest = since;
      if (since > miso_latest) miso_latest = since;
      if (since < 40.0) miso_early++;
      if (since > 60.0) miso_late++;
    end
    miso_seen = spi_miso;
  end

  task automatic spi(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic [7:0] status);
    logic [71:0] frame_out = {command, address, 8'h00, data, 8'h00};
    logic [71:0] frame_in;
    // start off the control clock grid, as a crate controller does
    #(real'($urandom % 2000) / 100.0 + 0.13);
    spi_cs_n = 0;
    for (int b = 71; b >= 0; b--) begin
      spi_mosi = frame_out[b];
      #(sck_half);
      spi_sck = 1;
      last_rise = $realtime;
      spi_bit = b;
      frame_in[b] = spi_miso;
      #(sck_half);
      spi_sck = 0;
    end
    #(sck_half);
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_bit = 99;
    read_data = frame_in[39:8];
    status = frame_in[7:0];
    #(spi_gap);
  endtask

  // time from the start of a transaction to the rising edge of bit b
  function automatic real rise_of(int b);
    return sck_half * real'(1 + 2 * (71 - b));
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
    spi(READ, address, 32'h0, data, status);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status);
    logic [31:0] unused;
    spi(WRITE, address, data, unused, status);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    read_register(address, data, status);
    check(status == DONE && data === expected,
          $sformatf("%s: read 0x%04h gave status 0x%02h data 0x%08h, expected 0x04 and 0x%08h",
                    what, address, status, data, expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [7:0] expected,
                              input string what);
    logic [7:0] status;
    write_register(address, data, status);
    check(status === expected, $sformatf("%s: write 0x%08h to 0x%04h gave status 0x%02h, expected 0x%02h",
                                         what, data, address, status, expected));
  endtask

  task automatic expect_status(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                               input logic [7:0] expected, input string what);
    logic [31:0] read_data;
    logic [7:0]  status;
    spi(command, address, data, read_data, status);
    check(status === expected, $sformatf("%s: command 0x%02h to 0x%04h gave status 0x%02h, expected 0x%02h",
                                         what, command, address, status, expected));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data, input string what);
    logic [7:0] status;
    read_register(address, data, status);
    check(status == DONE, $sformatf("%s: read 0x%04h gave status 0x%02h", what, address, status));
  endtask

  task automatic wait_request(int c);
    logic [3:0] old_tag = request_tag[c];
    wait (request_tag[c] !== old_tag);
  endtask

  task automatic control_cycles(int count);
    repeat (count) @(posedge control_clk);
  endtask

  task automatic wait_quiet();
    bit busy = 1;
    while (busy) begin
      busy = 0;
      for (int c = 0; c < 4; c++)
        for (int s = 0; s < slot_count(c); s++) if (pending[c][s] != 0) busy = 1;
      control_cycles(4);
    end
    control_cycles(8);
  endtask

  // Register defaults after the power-on reset

  logic [31:0] default_drift_address, default_drift_data, default_accept_delay, default_read_address;
  logic [31:0] tolerance [2][6] = '{'{28, 720, 480, 40, 28, 1000}, '{96, 720, 480, 40, 28, 1000}};
  localparam logic [31:0] STATUS_NOMINAL = 32'h0000_0007;

  // Tests

  task automatic test_identifier();
    group("identifier and status");
    expect_read(16'h0000, VARIANT == 1 ? 32'h5EED000B : 32'h5EED000A, "identifier");
    expect_write(16'h0000, 32'h0, NO_REGISTER, "identifier is read-only");
    expect_read(16'h0000, VARIANT == 1 ? 32'h5EED000B : 32'h5EED000A, "identifier after a write");
    expect_read(16'h0001, STATUS_NOMINAL, "status with locks, machine clock and no reset");
    expect_write(16'h0001, 32'hFFFF_FFFF, NO_REGISTER, "status is read-only");
    expect_read(16'h0001, STATUS_NOMINAL, "status after a write");
  endtask

  task automatic test_core_inputs();
    logic [23:0] patterns [4] = '{24'hA5C33C, 24'h000001, 24'h800000, 24'hFFFFFF};
    group("core read-only registers");
    for (int i = 0; i < 4; i++) begin
      aligned = patterns[i];
      control_cycles(10);
      expect_read(16'h0005, {8'h0, patterns[i]}, "lanes aligned");
    end
    for (int b = 0; b < 8; b++) begin
      board = 3'(b);
      control_cycles(10);
      expect_read(16'h0006, 32'(b), "board number");
    end
    for (int t = 0; t < 6; t++)
      expect_read(16'h0200 + 16'(t), tolerance[VARIANT][t], $sformatf("tolerance %0d", t));
    expect_write(16'h0005, 32'h0, NO_REGISTER, "aligned lanes are read-only");
    expect_read(16'h0005, {8'h0, patterns[3]}, "aligned lanes after a write");
    expect_write(16'h0006, 32'h5, NO_REGISTER, "board number is read-only");
    expect_read(16'h0006, 32'd7, "board number after a write");
    for (int t = 0; t < 6; t++) begin
      expect_write(16'h0200 + 16'(t), 32'h0, NO_REGISTER, "tolerance is read-only");
      expect_read(16'h0200 + 16'(t), tolerance[VARIANT][t], "tolerance after a write");
    end
  endtask

  // Every writable register with its reading mask. Unused bits read as zero.
  task automatic test_read_write();
    logic [31:0] patterns [6] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000};
    logic [31:0] value;
    group("read and write of RW registers");
    for (int i = 0; i < 6; i++) begin
      value = patterns[i];
      expect_write(16'h0003, value, DONE, "spy control");
      expect_read(16'h0003, value & 32'h1, "spy control");
      check(spy_freeze === value[0], "spy freeze output follows bit 0");

      expect_write(16'h0004, value, DONE, "lane enable");
      expect_read(16'h0004, value & 32'hFF_FFFF, "lane enable");
      check(lane_enable === value[23:0], $sformatf("lane enable output 0x%06h", lane_enable));

      expect_write(16'h1000, value, DONE, "drift table address");
      expect_read(16'h1000, value & 32'h3FFF, "drift table address");

      drift_writes = 0;
      expect_write(16'h1001, value, DONE, "drift table data");
      control_cycles(4);
      check(drift_writes == 1, $sformatf("one drift table write strobe per data write, saw %0d", drift_writes));
      check(last_drift_address === value[13:0] && last_drift_data === value[4:0],
            $sformatf("drift write carries address 0x%04h data 0x%02h", last_drift_address, last_drift_data));
      expect_read(16'h1001, value & 32'h1F, "drift table data");

      expect_write(16'h2010, value, DONE, "SRAM read address");
      expect_read(16'h2010, value & 32'hF_FFFF, "SRAM read address");
      check(read_address === value[19:0], "SRAM read address output");
    end
    for (int i = 0; i < 20; i++) begin
      value = $urandom;
      expect_write(16'h0004, value, DONE, "lane enable");
      expect_read(16'h0004, value & 32'hFF_FFFF, "lane enable");
      expect_write(16'h1000, value, DONE, "drift table address");
      expect_read(16'h1000, value & 32'h3FFF, "drift table address");
      expect_write(16'h2010, value, DONE, "SRAM read address");
      expect_read(16'h2010, value & 32'hF_FFFF, "SRAM read address");
    end

    // drift address alone and reads of the data make no strobe
    drift_writes = 0;
    expect_write(16'h1000, 32'h1234, DONE, "drift table address");
    expect_read(16'h1001, 32'h0000_0000, "drift table data kept after an address write");
    control_cycles(4);
    check(drift_writes == 0, "no drift table strobe without a data write");

    group("accept delay");
    for (int delay = 0; delay < 16; delay++) begin
      expect_write(16'h2000, 32'(delay), DONE, "accept delay");
      expect_read(16'h2000, delay > 12 ? 32'd12 : 32'(delay), "accept delay stored as at most 12");
      check(accept_delay === (delay > 12 ? 4'd12 : 4'(delay)), "accept delay output");
    end
    foreach (patterns[i]) begin
      expect_write(16'h2000, patterns[i] | 32'h10, DONE, "accept delay above 15");
      expect_read(16'h2000, 32'd12, "accept delay above 15 stored as 12");
    end
    expect_write(16'h2000, 32'd3, DONE, "accept delay");
    expect_read(16'h2000, 32'd3, "accept delay");
  endtask

  task automatic test_refusals();
    logic [15:0] unknown [] = '{16'h0007, 16'h000F, 16'h0018, 16'h001D, 16'h0020, 16'h00FF, 16'h0160,
                                16'h017F, 16'h0198, 16'h01FF, 16'h0206, 16'h0FFF, 16'h1002, 16'h1FFF,
                                16'h2005, 16'h200F, 16'h2012, 16'h8000, 16'hFFFF};
    logic [7:0] commands [] = '{8'h00, 8'h03, 8'h04, 8'h81, 8'h82, 8'hFF};
    logic [31:0] data;
    group("unknown addresses and commands");
    foreach (unknown[i]) begin
      expect_status(READ, unknown[i], 32'h0, NO_REGISTER, "unknown address, read");
      expect_status(WRITE, unknown[i], 32'hFFFF_FFFF, NO_REGISTER, "unknown address, write");
    end
    expect_write(16'h0004, 32'h00_1234, DONE, "lane enable");
    expect_write(16'h0003, 32'h0, DONE, "spy control");
    clear_pulse_record();
    foreach (commands[i]) begin
      expect_status(commands[i], 16'h0004, 32'hFF_FFFF, NO_REGISTER, "unknown command to lane enable");
      expect_status(commands[i], 16'h0003, 32'h1, NO_REGISTER, "unknown command to spy control");
      expect_status(commands[i], 16'h0002, 32'h3F, NO_REGISTER, "unknown command to soft reset");
      expect_status(commands[i], 16'h0000, 32'h0, NO_REGISTER, "unknown command to identifier");
    end
    control_cycles(20);
    expect_read(16'h0004, 32'h00_1234, "lane enable unchanged by unknown commands");
    expect_read(16'h0003, 32'h0, "spy control unchanged by unknown commands");
    check(pulse_count.sum() == 0, "no soft reset from an unknown command");

    group("read-only registers of the SRAM domain");
    spy_pointer = 12'hABC;
    spy_wraps = 32'hDEAD_0042;
    control_cycles(10);
    expect_read(16'h2001, 32'h0000_0ABC, "spy write pointer");
    expect_read(16'h2002, 32'hDEAD_0042, "spy wrap count");
    expect_write(16'h2001, 32'h0, NO_REGISTER, "spy write pointer is read-only");
    expect_write(16'h2002, 32'h0, NO_REGISTER, "spy wrap count is read-only");
    expect_read(16'h2001, 32'h0000_0ABC, "spy write pointer after a write");
    expect_read(16'h2002, 32'hDEAD_0042, "spy wrap count after a write");
    expect_write(16'h2011, 32'h0, NO_REGISTER, "SRAM read data is read-only");
  endtask

  // Clear every counter, give each a different count, read all, clear again.
  task automatic test_counters_count();
    longint unsigned expected [4][SLOTS];
    group("counters count and clear");
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < slot_count(c); s++) expect_write(counter_address(c, s), 32'hFFFF_FFFF, DONE, "counter clear");
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < slot_count(c); s++) expect_read(counter_address(c, s), 0, $sformatf("%s counter %0d cleared", channel_name(c), s));
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < slot_count(c); s++) begin
        expected[c][s] = c == CORE ? 64'(1000 * s + 37 + (s * 7919) % 1000) : 64'(s + 1 + 3 * c);
        pending[c][s] = expected[c][s];
      end
    wait_quiet();
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < slot_count(c); s++)
        expect_read(counter_address(c, s), 32'(expected[c][s]),
                    $sformatf("%s counter %0d (address 0x%04h)", channel_name(c), s, counter_address(c, s)));
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < slot_count(c); s += (c == CORE || c == SRAM) ? 1 : 7) begin
        expect_write(counter_address(c, s), 32'(s), DONE, "counter clear with any value");
        expect_read(counter_address(c, s), 0, $sformatf("%s counter %0d after a clear", channel_name(c), s));
        if (s + 1 < slot_count(c))
          expect_read(counter_address(c, s + 1), 32'(expected[c][s + 1]), "neighbour counter untouched by the clear");
      end
  endtask

  // The receivers report at most one status per lane and frame (a frame
  // every 72 link cycles), so the link RX counters are driven at most once
  // in 24 cycles each. This measures where they start to lose counts.
  task automatic measure_rx_rate();
    int spacings [] = '{1, 2, 3, 4, 6, 8, 12, 16, 24, 48};
    logic [31:0] data;
    group("link RX counter rate");
    foreach (spacings[i]) begin
      int lost = 0, worst = 0;
      spacing[RX_LEFT] = spacings[i];
      for (int s = 0; s < 60; s++) expect_write(counter_address(RX_LEFT, s), 0, DONE, "counter clear");
      for (int s = 0; s < 60; s++) pending[RX_LEFT][s] = 20;
      wait_quiet();
      for (int s = 0; s < 60; s += 4) begin
        read_value(counter_address(RX_LEFT, s), data, "counter after the rate run");
        if (data != 20) lost++;
        if (20 - int'(data) > worst) worst = 20 - int'(data);
      end
      $display("  one increment per %0d cycles on all 60 counters: %0d of 15 sampled counters short, by up to %0d of 20",
               spacings[i], lost, worst);
    end
    spacing[RX_LEFT] = 24;
  endtask

  // A read while the counter counts every cycle must return one value that
  // the counter held between the request reaching the block and the ack.
  task automatic test_read_while_counting();
    logic [31:0] data;
    logic [7:0]  status;
    group("counter read while counting");
    for (int c = 0; c < 4; c++) begin
      int s = c == CORE ? 5 : (c == SRAM ? 1 : 17);
      int sampled_first = 1000, sampled_last = -1000;
      expect_write(counter_address(c, s), 0, DONE, "counter clear before the stream");
      stream_history[c].delete();
      stream_sum[c] = 0;
      tracked_slot[c] = s;
      stream_slot[c] = s;
      control_cycles(4);
      for (int i = 0; i < 12; i++) begin
        bit found = 0;
        int sampled_at = 0;
        longint first, last;
        read_register(counter_address(c, s), data, status);
        check(status == DONE, $sformatf("%s read while counting gave status 0x%02h", channel_name(c), status));
        first = arrival_cycle[c] - stream_first[c];
        last = ack_cycle[c] + 1 - stream_first[c];
        if (first < 0) first = 0;
        for (longint n = first; n <= last && n < stream_history[c].size(); n++)
          if (stream_history[c][n] == 64'(data)) begin
            found = 1;
            sampled_at = int'(n + stream_first[c] - arrival_cycle[c]);
          end
        check(found, $sformatf("%s counter read %0d while counting gave %0d, which it never held in cycles %0d to %0d (%0d to %0d)",
                               channel_name(c), i, data, first, last,
                               first < stream_history[c].size() ? stream_history[c][first] : 0,
                               last < stream_history[c].size() ? stream_history[c][last] : 0));
        if (found) begin
          sampled_first = sampled_at < sampled_first ? sampled_at : sampled_first;
          sampled_last = sampled_at > sampled_last ? sampled_at : sampled_last;
        end
        #(real'(i) * 3.7);
      end
      $display("  %s: a read holds the count before request cycle %0d to %0d", channel_name(c), sampled_first, sampled_last);
      stream_slot[c] = -1;
      control_cycles(4);
      tracked_slot[c] = -1;
      expect_read(counter_address(c, s), 32'(stream_sum[c]), $sformatf("%s counter after the stream", channel_name(c)));
    end
  endtask

  // A clear and a single increment are swept across each other. An increment
  // sampled before the request reaches the block is cleared. The clear takes
  // place at the latest in the cycle in which the block updates its
  // acknowledge, so an increment sampled in that cycle or later is counted.
  // Between the two the outcome changes once, from 0 to 1.
  task automatic test_clear_while_counting();
    logic [31:0] data;
    logic [7:0]  status;
    group("counter cleared in the cycle it counts");
    for (int c = 0; c < 4; c++) begin
      int s = c == CORE ? 9 : (c == SRAM ? 0 : 42);
      real period = 2.0 * (c == CORE ? core_half : (c == SRAM ? sram_half : rx_left_half));
      int zero_last = -1000, one_first = 1000, points = 0;
      int ack_first = 1000, ack_last = -1000;
      bit inconsistent = 0;
      int outcome [int];
      shot_slot[c] = s;
      for (real offset = -40.0; offset < 260.0; offset += period / 3.1) begin
        shot_cycle[c] = -1;
        fork
          write_register(counter_address(c, s), 32'h0, status);
          begin
            #(rise_of(8) + offset);
            shot_armed[c] = 1;
          end
        join
        check(status == DONE, $sformatf("%s clear during the sweep gave status 0x%02h", channel_name(c), status));
        begin
          longint k = shot_cycle[c] - arrival_cycle[c];
          longint acked = ack_cycle[c] - arrival_cycle[c];
          read_value(counter_address(c, s), data, "counter after the clear");
          points++;
          check(shot_cycle[c] >= 0, "increment was given");
          check(data <= 1, $sformatf("%s counter reads %0d after a clear and one increment", channel_name(c), data));
          if (k < 0) check(data == 0, $sformatf("%s increment %0d cycles before the request reached the block survived the clear", channel_name(c), -k));
          if (k >= acked) check(data == 1, $sformatf("%s increment in request cycle %0d was lost, although the acknowledge left in cycle %0d",
                                                      channel_name(c), k, acked));
          ack_first = acked < ack_first ? int'(acked) : ack_first;
          ack_last = acked > ack_last ? int'(acked) : ack_last;
          if (outcome.exists(int'(k)) && outcome[int'(k)] != int'(data)) inconsistent = 1;
          outcome[int'(k)] = int'(data);
          if (data == 0 && k > zero_last) zero_last = int'(k);
          if (data == 1 && k < one_first) one_first = int'(k);
        end
      end
      shot_slot[c] = -1;
      check(!inconsistent, $sformatf("%s increments at the same cycle from the request gave different outcomes", channel_name(c)));
      check(zero_last > -1000 && one_first < 1000, $sformatf("%s sweep did not cross the clear", channel_name(c)));
      check(zero_last < one_first, $sformatf("%s a cleared increment (cycle %0d) came after a counted one (cycle %0d)",
                                             channel_name(c), zero_last, one_first));
      $display("  %s: %0d points, last cleared increment at request cycle %0d, first counted at %0d, acknowledge in cycle %0d to %0d",
               channel_name(c), points, zero_last, one_first, ack_first, ack_last);
    end
  endtask

  task automatic test_counter_wrap();
    logic [31:0] data;
    group("counter wrap");
    expect_write(counter_address(CORE, 2), 0, DONE, "counter clear");
    // the link and machine clocks are stopped to shorten the run
    for (int d = 0; d < 6; d++) if (d != D_CORE && d != D_SRAM) set_run(d, 0);
    fixed_steps = 1;
    pending[CORE][2] = 64'h1_0000_0000 + 64'd777;
    wait_quiet();
    fixed_steps = 0;
    for (int d = 0; d < 6; d++) set_run(d, 1);
    control_cycles(40);
    expect_read(counter_address(CORE, 2), 32'd777, "core counter after 2^32 + 777 increments");
  endtask

  task automatic test_soft_resets();
    logic [31:0] data;
    logic [31:0] kept [4];
    group("soft reset requests");
    for (int c = 0; c < 4; c++) pending[c][slot_of(c, 3)] = 5;
    wait_quiet();
    for (int c = 0; c < 4; c++) read_value(counter_address(c, slot_of(c, 3)), kept[c], "counter before the resets");
    for (int d = 0; d < 6; d++) begin
      expect_write(16'h0004, 32'h00_0F0F, DONE, "lane enable");
      expect_write(16'h1000, 32'h0555, DONE, "drift address");
      expect_write(16'h1001, 32'h0015, DONE, "drift data");
      expect_write(16'h2000, 32'd9, DONE, "accept delay");
      expect_write(16'h2010, 32'h1_2345, DONE, "SRAM read address");
      expect_write(16'h0003, 32'h1, DONE, "spy control");
      clear_pulse_record();
      expect_write(16'h0002, 32'(1 << d), DONE, $sformatf("soft reset %0d", d));
      control_cycles(30);
      check(pulse_count[d] == 1 && last_pulse[d] == 8,
            $sformatf("soft reset %0d: %0d pulses, last %0d control cycles long, expected one of 8", d, pulse_count[d], last_pulse[d]));
      check(pulse_count.sum() == pulse_count[d], $sformatf("soft reset %0d pulses no other domain", d));
      check(reset_count[d] == 1, $sformatf("soft reset %0d puts its domain into reset", d));
      expect_read(16'h0002, 32'h0, "soft reset requests self-clear");
      expect_read(16'h0001, STATUS_NOMINAL, "status after the soft reset");
      expect_read(16'h0004, d == D_CORE ? 32'hFF_FFFF : 32'h00_0F0F, "lane enable after a soft reset");
      expect_read(16'h1000, d == D_CORE ? default_drift_address : 32'h0555, "drift address after a soft reset");
      expect_read(16'h1001, d == D_CORE ? default_drift_data : 32'h0015, "drift data after a soft reset");
      expect_read(16'h2000, d == D_SRAM ? default_accept_delay : 32'd9, "accept delay after a soft reset");
      expect_read(16'h2010, d == D_SRAM ? default_read_address : 32'h1_2345, "SRAM read address after a soft reset");
      expect_read(16'h0003, 32'h1, "spy control kept by a soft reset");
      for (int c = 0; c < 4; c++) expect_read(counter_address(c, slot_of(c, 3)), kept[c], "counter kept over a domain reset");
    end

    clear_pulse_record();
    expect_write(16'h0002, 32'h3F, DONE, "soft reset of all six domains");
    control_cycles(30);
    for (int d = 0; d < 6; d++)
      check(pulse_count[d] == 1 && last_pulse[d] == 8, $sformatf("all at once: soft reset %0d pulse of %0d cycles", d, last_pulse[d]));
    clear_pulse_record();
    expect_write(16'h0002, 32'hFFFF_FFC0, DONE, "soft reset write with only unused bits");
    control_cycles(30);
    check(pulse_count.sum() == 0, "unused soft reset bits start no pulse");

    // a domain already in reset drops the request
    for (int d = 0; d < 6; d++) begin
      int other = (d + 1) % 6;
      raw_reset[d] = 1;
      control_cycles(10);
      clear_pulse_record();
      expect_write(16'h0002, 32'((1 << d) | (1 << other)), DONE, "soft reset while the domain is in reset");
      control_cycles(30);
      check(pulse_count[d] == 0, $sformatf("soft reset %0d dropped while the domain is in reset", d));
      check(pulse_count[other] == 1 && last_pulse[other] == 8, $sformatf("soft reset %0d beside it still runs", other));
      raw_reset[d] = 0;
      control_cycles(20);
    end

    // held in reset by an earlier request: the clock is stopped, so the
    // domain's reset cannot release
    for (int d = 0; d < 6; d++) begin
      clear_pulse_record();
      set_run(d, 0);
      control_cycles(4);
      expect_write(16'h0002, 32'(1 << d), DONE, "first soft reset with the domain clock stopped");
      control_cycles(30);
      check(domain_reset[d] === 1'b1, $sformatf("domain %0d held in reset while its clock is stopped", d));
      expect_write(16'h0002, 32'(1 << d), DONE, "second soft reset while the first holds");
      control_cycles(30);
      check(pulse_count[d] == 1, $sformatf("domain %0d: a second soft reset during the first adds no pulse (%0d)", d, pulse_count[d]));
      set_run(d, 1);
      control_cycles(30);
      check(domain_reset[d] === 1'b0, $sformatf("domain %0d leaves reset when its clock runs", d));
    end
    control_cycles(50);
  endtask

  // A counter slot that exists in every channel
  function automatic int slot_of(int c, int s);
    return c == SRAM ? s % 2 : s;
  endfunction

  // A write that would change something if it were carried out, per channel.
  task automatic probe_write(int c, output logic [15:0] address, output logic [31:0] data);
    case (c)
      CORE:    begin address = 16'h0004; data = 32'h00_00A5; end
      SRAM:    begin address = 16'h2000; data = 32'd11; end
      default: begin address = counter_address(c, 8); data = 32'h0; end
    endcase
  endtask

  // A refused write leaves the counter and, where the domain has one, a
  // writable register unchanged.
  task automatic test_domain_in_reset();
    logic [31:0] data, count;
    logic [7:0]  status;
    logic [3:0]  tags;
    group("domain in reset or without clock");
    for (int d = 0; d < 6; d++) begin
      raw_reset[d] = 1;
      control_cycles(10);
      expect_read(16'h0001, STATUS_NOMINAL | 32'(1 << (8 + d)), $sformatf("status shows domain %0d in reset", d));
      raw_reset[d] = 0;
      control_cycles(10);
    end

    for (int c = 0; c < 4; c++) begin
      int d = channel_domain(c);
      int s = slot_of(c, 8);
      logic [15:0] address;
      logic [31:0] value;
      probe_write(c, address, value);
      for (int stopped = 0; stopped < 2; stopped++) begin
        string how = stopped ? "without clock" : "in reset";
        pending[c][s] = 25;
        wait_quiet();
        read_value(counter_address(c, s), count, "counter before the refusal");
        if (c == CORE) expect_write(address, 32'h00_1111, DONE, "lane enable before the refusal");
        if (c == SRAM) expect_write(address, 32'd4, DONE, "accept delay before the refusal");
        if (stopped) set_run(d, 0);
        else raw_reset[d] = 1;
        control_cycles(30);
        tags = request_tag[c];
        read_register(counter_address(c, s), data, status);
        check(status == REFUSED, $sformatf("%s %s: read status 0x%02h, expected 0x02", channel_name(c), how, status));
        write_register(counter_address(c, s), 32'h0, status);
        check(status == REFUSED, $sformatf("%s %s: counter clear status 0x%02h, expected 0x02", channel_name(c), how, status));
        if (c == CORE || c == SRAM) begin
          write_register(address, value, status);
          check(status == REFUSED, $sformatf("%s %s: write status 0x%02h, expected 0x02", channel_name(c), how, status));
        end
        check(request_tag[c] === tags, $sformatf("%s %s: no request is sent", channel_name(c), how));
        set_run(d, 1);
        raw_reset[d] = 0;
        control_cycles(30);
        expect_read(counter_address(c, s), count, $sformatf("%s %s: refused clear had no effect", channel_name(c), how));
        if (c == CORE)
          expect_read(address, stopped ? 32'h00_1111 : 32'hFF_FFFF, $sformatf("%s %s: refused write had no effect", channel_name(c), how));
        if (c == SRAM)
          expect_read(address, stopped ? 32'd4 : default_accept_delay, $sformatf("%s %s: refused write had no effect", channel_name(c), how));
      end
    end

    group("machine clock and PLL locks");
    expect_write(16'h0004, 32'h00_2222, DONE, "lane enable");
    expect_write(16'h2000, 32'd6, DONE, "accept delay");
    machine_run = 0;
    control_cycles(30);
    expect_read(16'h0001, STATUS_NOMINAL & ~32'h4, "status without the machine clock");
    expect_read(16'h0000, VARIANT == 1 ? 32'h5EED000B : 32'h5EED000A, "identifier without the machine clock");
    core_run = 0;
    rx_left_run = 0;
    rx_right_run = 0;
    tx_run = 0;
    control_cycles(30);
    expect_read(16'h2000, 32'd6, "SRAM domain reachable without the machine clock");
    expect_status(READ, 16'h0004, 0, REFUSED, "core without the machine clock");
    machine_run = 1;
    core_run = 1;
    rx_left_run = 1;
    rx_right_run = 1;
    tx_run = 1;
    control_cycles(30);
    expect_read(16'h0001, STATUS_NOMINAL, "status with the machine clock back");

    machine_lock = 0;
    control_cycles(10);
    expect_read(16'h0001, STATUS_NOMINAL & ~32'h1, "status with the machine PLL unlocked");
    expect_status(READ, 16'h0004, 0, REFUSED, "core with the machine PLL unlocked");
    expect_status(READ, 16'h0100, 0, REFUSED, "link RX left with the machine PLL unlocked");
    expect_status(READ, 16'h0130, 0, REFUSED, "link RX right with the machine PLL unlocked");
    expect_read(16'h2000, 32'd6, "SRAM domain with the machine PLL unlocked");
    machine_lock = 1;
    osc_lock = 0;
    control_cycles(10);
    expect_read(16'h0001, STATUS_NOMINAL & ~32'h2, "status with the oscillator PLL unlocked");
    expect_status(READ, 16'h2000, 0, REFUSED, "SRAM domain with the oscillator PLL unlocked");
    expect_read(16'h0004, 32'h00_2222, "core with the oscillator PLL unlocked");
    osc_lock = 1;
    control_cycles(10);
  endtask

  // Hold the acknowledge of a channel so that the access gets none.
  task automatic hold_ack(int c);
    ack_frozen[c] = ack_tag_block[c];
    ack_hold[c] = 1;
  endtask

  task automatic test_no_acknowledge();
    logic [31:0] data;
    logic [7:0]  status;
    group("access without acknowledge");
    aligned = 24'h3C_5A69;
    expect_write(16'h0004, 32'h00_7777, DONE, "lane enable");
    for (int c = 0; c < 4; c++) begin
      logic [15:0] address;
      logic [31:0] value;
      probe_write(c, address, value);
      hold_ack(c);
      read_register(address, data, status);
      check(status == TIMED_OUT, $sformatf("%s read without acknowledge gave 0x%02h", channel_name(c), status));
      write_register(address, value, status);
      check(status == TIMED_OUT, $sformatf("%s write without acknowledge gave 0x%02h", channel_name(c), status));
      control_cycles(10);
      ack_hold[c] = 0;
      control_cycles(20);
      expect_read(address, value, $sformatf("%s write that timed out is read back", channel_name(c)));
    end

    // the late acknowledge of the read of 0x0005 arrives while the read of
    // 0x0004 waits, and must not be taken for it
    hold_ack(CORE);
    read_register(16'h0005, data, status);
    check(status == TIMED_OUT, "read of aligned lanes without acknowledge");
    fork
      expect_read(16'h0004, 32'h00_00A5, "read with a stale acknowledge arriving first");
      begin
        wait_request(CORE);
        #0.1;
        check(ack_tag_port[CORE] !== request_tag[CORE], "stale acknowledge differs from the new tag");
        ack_hold[CORE] = 0;
      end
    join

    group("SRAM read that waits");
    expect_write(16'h2010, 32'h0_0040, DONE, "SRAM read address");
    expect_write(16'h2000, 32'd2, DONE, "accept delay");
    for (int keep_old = 0; keep_old < 2; keep_old++) begin
      sram_stall_keeps_old = keep_old[0];
      sram_stall = 1;
      control_cycles(5);
      expect_write(16'h2010, 32'h0_0041 + 32'(keep_old), DONE, "SRAM read address while the SRAM is busy");
      read_register(16'h2011, data, status);
      check(status == TIMED_OUT, $sformatf("read of 0x2011 with the SRAM word missing gave 0x%02h", status));
      write_register(16'h2000, 32'd5 + 32'(keep_old), status);
      check(status == TIMED_OUT, $sformatf("write while the SRAM block waits gave 0x%02h", status));
      sram_stall = 0;
      control_cycles(40);
      expect_read(16'h2000, 32'd5 + 32'(keep_old), "write that timed out behind a waiting read takes effect later");
      expect_write(16'h2010, 32'h0_0040, DONE, "SRAM read address");
    end
    sram_stall_keeps_old = 0;
    expect_read(16'h2011, sram_word(20'h40) & 32'hFFFF_FFFF, "SRAM read after the waits");
  endtask

  task automatic test_reset_on_the_way();
    logic [31:0] data;
    logic [7:0]  status;
    group("domain reset while the access is on its way");
    for (int c = 0; c < 4; c++) begin
      int d = channel_domain(c);
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] count;
      probe_write(c, address, value);
      for (int release_early = 0; release_early < 2; release_early++) begin
        pending[c][slot_of(c, 3)] = 11;
        wait_quiet();
        read_value(counter_address(c, slot_of(c, 3)), count, "counter before the access");
        fork
          write_register(counter_address(c, slot_of(c, 3)), 32'h0, status);
          begin
            wait_request(c);
            #0.01;
            raw_reset[d] = 1;
            if (release_early) begin
              #(150.0);
              raw_reset[d] = 0;
            end
          end
        join
        check(status == TIMED_OUT, $sformatf("%s clear with the domain reset on its way gave 0x%02h", channel_name(c), status));
        raw_reset[d] = 0;
        control_cycles(20);
        expect_read(counter_address(c, slot_of(c, 3)), count, $sformatf("%s clear dropped by the reset (released %s)", channel_name(c),
                                                            release_early ? "during the access" : "after it"));
        if (c == CORE || c == SRAM) begin
          fork
            write_register(address, value, status);
            begin
              wait_request(c);
              #0.01;
              raw_reset[d] = 1;
              if (release_early) begin
                #(150.0);
                raw_reset[d] = 0;
              end
            end
          join
          check(status == TIMED_OUT, $sformatf("%s write with the domain reset on its way gave 0x%02h", channel_name(c), status));
          raw_reset[d] = 0;
          control_cycles(20);
          expect_read(address, c == CORE ? 32'hFF_FFFF : default_accept_delay,
                      $sformatf("%s write dropped by the reset", channel_name(c)));
        end
        fork
          read_register(address, data, status);
          begin
            wait_request(c);
            #0.01;
            raw_reset[d] = 1;
            if (release_early) begin
              #(150.0);
              raw_reset[d] = 0;
            end
          end
        join
        check(status == TIMED_OUT, $sformatf("%s read with the domain reset on its way gave 0x%02h", channel_name(c), status));
        raw_reset[d] = 0;
        control_cycles(20);
      end
    end
  endtask

  // A short reset of the block is swept across the moment the request tag
  // reaches it. The tag passes two flip-flops before the block acts on it,
  // so a tag first sampled three or more cycles before the reset ends is
  // dropped, and one first sampled after the reset has ended is carried out.
  // In every case a done write has its effect, a refused one has none, and
  // nothing is carried out after the transaction.
  task automatic test_reset_meets_request();
    logic [31:0] count, after, later;
    logic [7:0]  status;
    group("request reaching a block as its reset ends");
    for (int c = 0; c < 4; c++) begin
      int d = channel_domain(c);
      int s = slot_of(c, 6);
      int served_first = 0, dropped = 0, served = 0, refused = 0, points = 0;
      longint nearest_served = -1000, latest_dropped = 1000;
      string outcomes = "";
      for (int point = 0; point < 150; point++) begin
        longint gap, arrived, released, reset_began;
        real start = -30.0 + 1.7 * real'(point % 75);
        real hold = point < 75 ? 25.0 : 6.0;
        pending[c][s] = 7;
        wait_quiet();
        read_value(counter_address(c, s), count, "counter before the point");
        fork
          write_register(counter_address(c, s), 32'h0, status);
          begin
            #(rise_of(8) + start);
            raw_reset[d] = 1;
            #(hold);
            raw_reset[d] = 0;
          end
        join
        control_cycles(10);
        arrived = arrival_cycle[c];
        released = release_cycle[c];
        reset_began = reset_start_cycle[c];
        read_value(counter_address(c, s), after, "counter after the point");
        control_cycles(100);
        read_value(counter_address(c, s), later, "counter well after the point");
        points++;
        gap = arrived - released;
        check(status != NO_REGISTER, $sformatf("%s clear around a reset gave 0x%02h", channel_name(c), status));
        check(later == after, $sformatf("%s clear carried out after its transaction (%0d, then %0d)", channel_name(c), after, later));
        if (status == DONE) check(after == 0, $sformatf("%s clear done without effect (%0d)", channel_name(c), after));
        if (status == REFUSED) begin
          refused++;
          check(after == count, $sformatf("%s refused clear had an effect", channel_name(c)));
        end else if (arrived >= reset_began && released >= reset_began) begin
          // the request reached the block after this reset began
          if (gap >= 0) begin
            check(status == DONE && after == 0, $sformatf("%s request first sampled %0d cycles after the reset ended: status 0x%02h, counter %0d",
                                                          channel_name(c), gap, status, after));
            if (gap == 0 && status == DONE) served_first++;
          end
          if (gap <= -3)
            check(status == TIMED_OUT && after == count, $sformatf("%s request reaching the block %0d cycles before its reset ended: status 0x%02h, counter %0d of %0d",
                                                                   channel_name(c), -gap, status, after, count));
          if (gap > -6 && gap < 4) outcomes = {outcomes, $sformatf(" %0d:%s", gap, after == count ? "dropped" : "done")};
          if (after == count) begin
            dropped++;
            if (gap > latest_dropped || latest_dropped == 1000) latest_dropped = gap;
          end else begin
            served++;
            if (gap < nearest_served || nearest_served == -1000) nearest_served = gap;
          end
          if (status == TIMED_OUT) check(after == count || after == 0, "timed-out clear left a count");
        end
      end
      check(served_first > 0, $sformatf("%s no request reached the block in its first cycle out of reset", channel_name(c)));
      check(dropped > 0, $sformatf("%s no request met the block in reset", channel_name(c)));
      $display("  %s: %0d points, %0d refused, %0d dropped (latest %0d cycles from the reset end), %0d carried out (earliest %0d), %0d in the first cycle",
               channel_name(c), points, refused, dropped, latest_dropped, served, nearest_served, served_first);
      if ($test$plusargs("gap_trace")) $display("  cycle from the reset end and outcome:%s", outcomes);
    end
  endtask

  // The domain leaves reset at a swept time around the start of the access.
  // Either the access is refused and has no effect, or it is done and has its
  // effect; it never times out. Well after the reset it must be done.
  task automatic test_reset_end_scan();
    logic [31:0] data, count;
    logic [7:0]  status;
    group("access as the domain leaves reset");
    for (int c = 0; c < 4; c++) begin
      int d = channel_domain(c);
      int done_count = 0, refused_count = 0;
      longint nearest = 1000000;
      real last_refused = -1.0e9;
      for (int write = 0; write < 2; write++) begin
        for (real offset = -260.0; offset <= 160.0; offset += 6.3) begin
          if (write) begin
            pending[c][slot_of(c, 10)] = 40;
            wait_quiet();
            read_value(counter_address(c, slot_of(c, 10)), count, "counter before the scan point");
          end
          raw_reset[d] = 1;
          control_cycles(12);
          fork
            if (write) write_register(counter_address(c, slot_of(c, 10)), 32'h0, status);
            else read_register(16'h0000 + (c == CORE ? 16'h0004 : (c == SRAM ? 16'h2000 : counter_address(c, slot_of(c, 10)))), data, status);
            begin
              #(rise_of(write ? 8 : 48) + offset);
              raw_reset[d] = 0;
            end
          join
          check(status == DONE || status == REFUSED,
                $sformatf("%s %s with reset ending %0.1f ns from the access start gave 0x%02h",
                          channel_name(c), write ? "write" : "read", offset, status));
          if (offset < -160.0)
            check(status == DONE, $sformatf("%s %s %0.1f ns after the reset ended gave 0x%02h",
                                            channel_name(c), write ? "write" : "read", -offset, status));
          if (offset > 100.0)
            check(status == REFUSED, $sformatf("%s %s with the domain still in reset %0.1f ns after the access start gave 0x%02h",
                                               channel_name(c), write ? "write" : "read", offset, status));
          if (status == DONE) begin
            done_count++;
            if (arrival_cycle[c] - release_cycle[c] < nearest) nearest = arrival_cycle[c] - release_cycle[c];
          end
          if (status == REFUSED) begin
            refused_count++;
            if (offset > last_refused) last_refused = offset;
          end
          control_cycles(10);
          if (write) begin
            read_value(counter_address(c, slot_of(c, 10)), data, "counter after the scan point");
            check(status == DONE ? data == 0 : data == count,
                  $sformatf("%s clear at reset end %0.1f ns, status 0x%02h, counter %0d before and %0d after",
                            channel_name(c), offset, status, count, data));
          end else if (status == DONE) begin
            logic [31:0] expected = c == CORE ? 32'hFF_FFFF : (c == SRAM ? default_accept_delay : 32'hx);
            if (c == CORE || c == SRAM)
              check(data === expected, $sformatf("%s read at reset end %0.1f ns gave 0x%08h", channel_name(c), offset, data));
          end
        end
      end
      check(done_count > 0 && refused_count > 0, $sformatf("%s reset scan saw %0d done and %0d refused", channel_name(c),
                                                           done_count, refused_count));
      $display("  %s: %0d done, %0d refused, latest refused at %0.1f ns, earliest request at the block in cycle %0d after its reset (0 is the first)",
               channel_name(c), done_count, refused_count, last_refused, nearest);
    end

    group("access as the control domain leaves reset");
    expect_write(16'h0004, 32'h00_4321, DONE, "lane enable");
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      control_raw_reset = 1;
      control_cycles(5);
      control_raw_reset = 0;
      @(negedge control_rst);
      control_cycles(wait_cycles);
      #0.5;
      expect_read(16'h0000, VARIANT == 1 ? 32'h5EED000B : 32'h5EED000A, $sformatf("identifier %0d cycles after the control reset", wait_cycles));
      expect_read(16'h0003, 32'h0, "spy control after the control reset");
      expect_read(16'h0004, 32'h00_4321, "core register kept over the control reset");
      expect_write(16'h0003, 32'h1, DONE, "spy control");
    end
    // control reset while a remote access waits, then the stale acknowledge
    hold_ack(CORE);
    fork
      read_register(16'h0005, data, status);
      begin
        #(rise_of(30));
        control_raw_reset = 1;
        control_cycles(4);
        control_raw_reset = 0;
        ack_hold[CORE] = 0;
      end
    join
    control_cycles(20);
    expect_read(16'h0004, 32'h00_4321, "core read after a control reset during an access");
    expect_read(16'h0005, {8'h0, aligned}, "aligned lanes after a control reset during an access");
  endtask

  task automatic test_sram_window();
    logic [31:0] data;
    logic [19:0] address;
    group("SRAM read window");
    address = 20'h0_1230;
    expect_write(16'h2010, 32'(address), DONE, "SRAM read address");
    for (int i = 0; i < 6; i++) begin
      expect_read(16'h2011, sram_word(address) & 32'hFFFF_FFFF, $sformatf("word %0d bits 31:0", i));
      expect_read(16'h2011, 32'(sram_word(address) >> 32), $sformatf("word %0d bits 35:32", i));
      address++;
      expect_read(16'h2010, 32'(address), "read address moved on after two reads");
      check(read_address === address, "read address output");
    end
    expect_read(16'h2011, sram_word(address) & 32'hFFFF_FFFF, "bits 31:0 before a new address");
    address = 20'hF_FFFF;
    expect_write(16'h2010, 32'(address), DONE, "SRAM read address at the end");
    expect_read(16'h2011, sram_word(address) & 32'hFFFF_FFFF, "last word bits 31:0 after a new address");
    expect_write(16'h2011, 32'h0, NO_REGISTER, "SRAM read data is read-only");
    expect_read(16'h2011, 32'(sram_word(address) >> 32), "last word bits 35:32 after the refused write");
    expect_read(16'h2010, 32'h0, "read address wraps at the end of the SRAM");
    expect_read(16'h2011, sram_word(20'h0) & 32'hFFFF_FFFF, "word 0 bits 31:0");
  endtask

  // At 1 MHz the 64-cycle time-out decides before the end of the window.
  task automatic test_slow_clock();
    logic [31:0] data;
    logic [7:0]  status;
    group("SPI at 1 MHz");
    pending[RX_RIGHT][21] = 9;
    wait_quiet();
    sck_half = 500.0;
    expect_read(16'h0000, VARIANT == 1 ? 32'h5EED000B : 32'h5EED000A, "identifier");
    expect_write(16'h0004, 32'h00_ABCD, DONE, "lane enable");
    expect_read(16'h0004, 32'h00_ABCD, "lane enable");
    expect_write(16'h2000, 32'd7, DONE, "accept delay");
    expect_read(16'h2000, 32'd7, "accept delay");
    read_value(counter_address(RX_RIGHT, 21), data, "link RX right counter");
    expect_read(counter_address(RX_RIGHT, 21), data, "link RX right counter");
    expect_status(READ, 16'h0018, 0, NO_REGISTER, "unknown address");
    expect_status(8'h7E, 16'h0004, 0, NO_REGISTER, "unknown command");
    raw_reset[D_RX_LEFT] = 1;
    control_cycles(10);
    expect_status(READ, 16'h0100, 0, REFUSED, "link RX left in reset");
    raw_reset[D_RX_LEFT] = 0;
    control_cycles(20);

    for (int late = 0; late < 2; late++) begin
      int hold_cycles = late ? 100 : 30;
      hold_ack(CORE);
      fork
        read_register(16'h0004, data, status);
        begin
          wait_request(CORE);
          control_cycles(hold_cycles);
          ack_hold[CORE] = 0;
        end
      join
      if (late) check(status == TIMED_OUT, $sformatf("acknowledge after 100 control cycles gave 0x%02h", status));
      else check(status == DONE && data == 32'h00_ABCD, $sformatf("acknowledge after 30 control cycles gave 0x%02h data 0x%08h", status, data));
    end
    sram_stall = 1;
    expect_status(READ, 16'h2011, 0, TIMED_OUT, "SRAM word missing");
    sram_stall = 0;
    control_cycles(20);
    sck_half = 50.0;
  endtask

  initial begin
    for (int c = 0; c < 4; c++) begin
      cycle[c] = 0;
      arrival_cycle[c] = 0;
      ack_cycle[c] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        pending[c][s] = 0;
        drive[c][s] = 0;
      end
    end
    $timeformat(-6, 3, " us", 0);
    spacing[RX_LEFT] = 24;
    spacing[RX_RIGHT] = 24;
    #(200.0);
    control_raw_reset = 0;
    raw_reset = '0;
    #(2000.0);

    group("defaults after reset");
    expect_read(16'h0004, 32'hFF_FFFF, "lane enable default");
    expect_read(16'h0002, 32'h0, "no soft reset running");
    expect_read(16'h0003, 32'h0, "spy control default");
    read_value(16'h1000, default_drift_address, "drift address default");
    read_value(16'h1001, default_drift_data, "drift data default");
    read_value(16'h2000, default_accept_delay, "accept delay default");
    read_value(16'h2010, default_read_address, "SRAM read address default");
    $display("  defaults: drift address 0x%0h, drift data 0x%0h, accept delay %0d, SRAM read address 0x%0h",
             default_drift_address, default_drift_data, default_accept_delay, default_read_address);
    for (int c = 0; c < 4; c++) expect_read(counter_address(c, 0), 32'h0, "counter starts from zero");

    if ($test$plusargs("rx_rate")) measure_rx_rate();
    test_identifier();
    test_core_inputs();
    test_read_write();
    test_refusals();
    test_sram_window();
    test_counters_count();
    test_read_while_counting();
    test_clear_while_counting();
    test_soft_resets();
    test_domain_in_reset();
    test_no_acknowledge();
    test_reset_on_the_way();
    test_reset_end_scan();
    test_reset_meets_request();
    test_slow_clock();
    if (!$test$plusargs("skip_wrap")) test_counter_wrap();

    group("spi_miso timing");
    check(miso_early == 0 && miso_late == 0,
          $sformatf("spi_miso changed %0d times less than 40 ns and %0d times more than 60 ns after a rising spi_sck",
                    miso_early, miso_late));
    $display("  spi_miso changed %0.1f to %0.1f ns after a rising spi_sck", miso_soonest, miso_latest);
    close_group();

    $display("tb_regspec: variant %s", VARIANT == 1 ? "B" : "A");
    foreach (summary[i]) $display("%s", summary[i]);
    if (errors == 0) $display("tb_regspec: PASS, %0d checks", checks);
    else $display("tb_regspec: FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #(400.0e6);
    $display("tb_regspec: FAIL, time-out in group %s", group_name);
    $finish;
  end

endmodule

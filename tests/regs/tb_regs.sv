// Register port bench: SPI transactions against the control registers and the
// core, rx and SRAM register blocks, each on its own clock and reset
`timescale 1ns/1ps

module tb_regs;

  parameter int VARIANT = 0;

  // status codes and identifiers of the interface document
  localparam logic [7:0] DONE        = 8'h04;
  localparam logic [7:0] TIMED_OUT   = 8'h05;
  localparam logic [7:0] REFUSED     = 8'h02;
  localparam logic [7:0] NO_REGISTER = 8'h03;
  localparam logic [7:0] WRITE       = 8'h01;
  localparam logic [7:0] READ        = 8'h02;
  localparam logic [31:0] IDENTIFIER = (VARIANT != 0) ? 32'h5EED000B : 32'h5EED000A;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // clocks, each of which can be stopped
  logic clk_control = 1'b0, clk_core = 1'b0, clk_rx_left = 1'b0, clk_rx_right = 1'b0;
  logic clk_sram = 1'b0, clk_machine = 1'b0;
  bit   run_core = 1, run_rx_left = 1, run_rx_right = 1, run_sram = 1, run_machine = 1;

  always #10 clk_control = !clk_control;
  always begin #6.25;  if (run_core)     clk_core     = !clk_core;     end
  always begin #4.167; if (run_rx_left)  clk_rx_left  = !clk_rx_left;  end
  always begin #4.161; if (run_rx_right) clk_rx_right = !clk_rx_right; end
  always begin #5.003; if (run_sram)     clk_sram     = !clk_sram;     end
  always begin #12.5;  if (run_machine)  clk_machine  = !clk_machine;  end

  // domain resets through the board's reset synchroniser
  logic hold_control = 1'b1, hold_machine = 1'b1, hold_core = 1'b1, hold_rx_left = 1'b1;
  logic hold_rx_right = 1'b1, hold_tx = 1'b1, hold_sram = 1'b1;
  logic rst_control, rst_machine, rst_core, rst_rx_left, rst_rx_right, rst_tx, rst_sram;
  logic [5:0] soft_reset;

  reset_sync control_reset  (.clk(clk_control),  .async_reset(hold_control),                   .reset(rst_control));
  reset_sync machine_reset  (.clk(clk_machine),  .async_reset(hold_machine  || soft_reset[0]), .reset(rst_machine));
  reset_sync core_reset     (.clk(clk_core),     .async_reset(hold_core     || soft_reset[1]), .reset(rst_core));
  reset_sync rx_left_reset  (.clk(clk_rx_left),  .async_reset(hold_rx_left  || soft_reset[2]), .reset(rst_rx_left));
  reset_sync rx_right_reset (.clk(clk_rx_right), .async_reset(hold_rx_right || soft_reset[3]), .reset(rst_rx_right));
  reset_sync tx_reset       (.clk(clk_rx_right), .async_reset(hold_tx       || soft_reset[4]), .reset(rst_tx));
  reset_sync sram_reset     (.clk(clk_sram),     .async_reset(hold_sram     || soft_reset[5]), .reset(rst_sram));

  // machine heartbeat
  logic [1:0] machine_count = '0;
  logic machine_lock = 1'b1, osc_lock = 1'b1;

  always @(posedge clk_machine) machine_count <= machine_count + 2'd1;

  // register port
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso;
  logic [3:0][3:0]  request_tag, ack_tag;
  logic [3:0][31:0] ack_data;
  logic [3:0]       remote_ready, remote_beat;
  logic             request_write, spy_freeze;
  logic [15:0]      request_address;
  logic [31:0]      request_data;

  reg_port #(.VARIANT(VARIANT)) port (
    .clk(clk_control), .rst(rst_control),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .request_tag, .request_write, .request_address, .request_data,
    .ack_tag, .ack_data, .remote_ready, .remote_beat,
    .machine_lock, .osc_lock, .machine_beat(machine_count[1]),
    .domain_reset({rst_sram, rst_tx, rst_rx_right, rst_rx_left, rst_core, rst_machine}),
    .soft_reset, .spy_freeze);

  // core block
  logic [23:0] aligned = '0, lane_enable;
  logic [2:0]  board = '0;
  logic [9:0]  core_increment [12];
  logic        drift_write;
  logic [13:0] drift_address;
  logic [4:0]  drift_data;

  initial for (int c = 0; c < 12; c++) core_increment[c] = '0;

  core_regs #(.VARIANT(VARIANT), .INCREMENT_WIDTH(10)) core_block (
    .clk(clk_core), .rst(rst_core),
    .request_tag(request_tag[0]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[0]), .ack_data(ack_data[0]), .ready(remote_ready[0]), .beat(remote_beat[0]),
    .aligned, .board, .count_increment(core_increment), .lane_enable,
    .drift_write, .drift_address, .drift_data);

  // rx blocks
  logic [11:0] rx_event [2][5];

  initial for (int b = 0; b < 2; b++) for (int o = 0; o < 5; o++) rx_event[b][o] = '0;

  rx_regs #(.FIRST_LANE(0)) rx_left_block (
    .clk(clk_rx_left), .rst(rst_rx_left),
    .request_tag(request_tag[1]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[1]), .ack_data(ack_data[1]), .ready(remote_ready[1]), .beat(remote_beat[1]),
    .crc_error(rx_event[0][0]), .code_error(rx_event[0][1]), .event_mismatch(rx_event[0][2]),
    .missing_frame(rx_event[0][3]), .realignment(rx_event[0][4]));

  rx_regs #(.FIRST_LANE(12)) rx_right_block (
    .clk(clk_rx_right), .rst(rst_rx_right),
    .request_tag(request_tag[2]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[2]), .ack_data(ack_data[2]), .ready(remote_ready[2]), .beat(remote_beat[2]),
    .crc_error(rx_event[1][0]), .code_error(rx_event[1][1]), .event_mismatch(rx_event[1][2]),
    .missing_frame(rx_event[1][3]), .realignment(rx_event[1][4]));

  // SRAM block, with the read side of the SRAM controller played by the bench
  logic [3:0]  accept_delay;
  logic [11:0] spy_pointer = '0;
  logic [31:0] spy_wraps = '0;
  logic        refused_accept = 1'b0, copy_mismatch = 1'b0;
  logic [19:0] read_address, read_word_address = '0;
  logic [35:0] read_word = '0;
  logic        read_word_valid = 1'b0;
  bit          sram_stall = 0;

  sram_regs sram_block (
    .clk(clk_sram), .rst(rst_sram),
    .request_tag(request_tag[3]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[3]), .ack_data(ack_data[3]), .ready(remote_ready[3]), .beat(remote_beat[3]),
    .accept_delay, .spy_pointer, .spy_wraps, .refused_accept, .copy_mismatch,
    .read_address, .read_word, .read_word_address, .read_word_valid);

  function automatic logic [35:0] sram_word(logic [19:0] address);
    return {address[3:0] ^ 4'hA, address[15:0] ^ 16'h5A5A, 12'h3C1, address[19:16]};
  endfunction

  int fetch_wait = 0;

  always @(posedge clk_sram)
    if (sram_stall) begin
      read_word_valid <= 1'b0;
      fetch_wait      <= 0;
    end else if (read_word_address != read_address || !read_word_valid) begin
      if (read_word_address != read_address) begin
        read_word_valid <= 1'b0;
        fetch_wait      <= 0;
      end else if (fetch_wait >= 3) begin
        read_word_valid <= 1'b1;
        read_word       <= sram_word(read_address);
      end else fetch_wait <= fetch_wait + 1;
      read_word_address <= read_address;
    end

  // SPI master, mode 0. miso is sampled 10 ns before the rising edge and must
  // still hold 5 ns after it.
  real sck_high = 50.0, sck_low = 50.0;
  int  spi_rises = 0;

  task automatic transfer(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [7:0] status, input int stop_after = 72);
    logic [71:0] frame, reply;
    logic early, late;
    frame = {command, address, 8'h00, data, 8'h00};
    reply = '0;
    spi_rises = 0;
    spi_cs_n = 1'b0;
    for (int i = 71; i >= 72 - stop_after; i--) begin
      spi_mosi = frame[i];
      #(sck_low - 10.0);
      early = spi_miso;
      #10.0;
      spi_sck = 1'b1;
      spi_rises++;
      #5.0;
      late = spi_miso;
      if (early !== late)
        check(0, $sformatf("miso changed around rising edge %0d of command %02x at %04x", 72 - i, command, address));
      reply[i] = early;
      #(sck_high - 5.0);
      spi_sck = 1'b0;
    end
    #(sck_low);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200;
    read_data = reply[39:8];
    status = reply[7:0];
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [7:0] expected_status = DONE);
    logic [31:0] data;
    logic [7:0] status;
    transfer(READ, address, 32'h0, data, status);
    check(status === expected_status, $sformatf("read %04x: status %02x, expected %02x", address, status, expected_status));
    check(data === expected, $sformatf("read %04x: data %08x, expected %08x", address, data, expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data,
                              input logic [7:0] expected_status = DONE);
    logic [31:0] ignored;
    logic [7:0] status;
    transfer(WRITE, address, data, ignored, status);
    check(status === expected_status, $sformatf("write %04x: status %02x, expected %02x", address, status, expected_status));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
    transfer(READ, address, 32'h0, data, status);
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
    #1;
  endtask

  task automatic control_cycles(input int n);
    repeat (n) @(posedge clk_control);
  endtask

  // soft reset pulses seen per domain
  int soft_pulses [6];
  initial for (int d = 0; d < 6; d++) soft_pulses[d] = 0;
  for (genvar d = 0; d < 6; d++) begin : pulse_count
    always @(posedge soft_reset[d]) soft_pulses[d]++;
  end

  // drift table writes
  int drift_writes = 0;
  logic [13:0] drift_last_address;
  logic [4:0]  drift_last_data;
  always @(posedge clk_core)
    if (drift_write) begin
      drift_writes++;
      drift_last_address <= drift_address;
      drift_last_data    <= drift_data;
    end

  // direct counter unit for wrap and clear-with-increment
  logic        unit_rst = 1'b1, unit_select = 1'b0, unit_index = 1'b0, unit_clear = 1'b0;
  logic [31:0] unit_increment [2];
  logic [31:0] unit_value;
  logic        unit_valid;

  initial begin unit_increment[0] = '0; unit_increment[1] = '0; end

  reg_counters #(.COUNTERS(2), .INCREMENT_WIDTH(32), .PENDING_WIDTH(33)) unit (
    .clk(clk_core), .rst(unit_rst), .increment(unit_increment),
    .select(unit_select), .index(unit_index), .clear(unit_clear), .value(unit_value),
    .value_valid(unit_valid));

  task automatic unit_read(input logic index, output logic [31:0] value);
    @(posedge clk_core) #1;
    unit_select = 1'b1;
    unit_index = index;
    @(posedge clk_core) #1;
    check(unit_valid === 1'b1, "counter value not valid in the cycle after the access");
    value = unit_value;
    @(posedge clk_core) #1;
    unit_select = 1'b0;
  endtask

  // control cycles from access start to acknowledge for the core and rx blocks, for the log
  int access_cycles = 0, fastest = 1000, slowest = 0;
  always @(posedge clk_control) begin
    access_cycles = port.access_start ? 0 : access_cycles + 1;
    if (port.registers.access_busy && port.registers.ack_tag_sync[1][port.registers.channel] ==
        port.registers.tag[port.registers.channel] && !port.access_abandon && port.registers.channel != 2'd3) begin
      if (access_cycles < fastest) fastest = access_cycles;
      if (access_cycles > slowest) slowest = access_cycles;
    end
  end

  // tests
  logic [31:0] value, first, second;
  logic [7:0]  status;
  int          counts [2][12][5];
  int          done_seen, refused_seen;

  task automatic test_control;
    logic [31:0] expected_status;
    $display("tb_regs: control registers");
    expect_read(16'h0000, IDENTIFIER);
    expected_status = 32'h0000_0007;
    expect_read(16'h0001, expected_status);

    run_machine = 0;
    #1000;
    expect_read(16'h0001, 32'h0000_0003);
    machine_lock = 1'b0;
    #500;
    expect_read(16'h0001, 32'h0000_0002);
    machine_lock = 1'b1;
    run_machine = 1;
    #1000;
    expect_read(16'h0001, expected_status);

    hold_rx_right = 1'b1;
    hold_sram = 1'b1;
    #500;
    expect_read(16'h0001, 32'h0000_2807);
    hold_rx_right = 1'b0;
    hold_sram = 1'b0;
    #1000;

    expect_read(16'h0003, 32'h0);
    expect_write(16'h0003, 32'hFFFF_FFFF);
    check(spy_freeze === 1'b1, "freeze output not set by 0x0003");
    expect_read(16'h0003, 32'h1);
    expect_write(16'h0003, 32'h0);
    check(spy_freeze === 1'b0, "freeze output not cleared by 0x0003");
    expect_read(16'h0003, 32'h0);
  endtask

  task automatic test_unknown;
    logic [31:0] ignored;
    logic [15:0] unknown [15] = '{16'h0007, 16'h000F, 16'h0018, 16'h001D, 16'h00FF, 16'h0160,
      16'h017F, 16'h0198, 16'h0206, 16'h0FFF, 16'h1002, 16'h2005, 16'h200F, 16'h2012, 16'hFFFF};
    logic [15:0] read_only [9] = '{16'h0000, 16'h0001, 16'h0005, 16'h0006, 16'h0200, 16'h0205,
      16'h2001, 16'h2002, 16'h2011};
    logic [7:0] commands [4] = '{8'h00, 8'h03, 8'h81, 8'hFF};
    $display("tb_regs: unknown registers, writes to read-only registers, unknown commands");
    for (int i = 0; i < 15; i++) begin
      expect_read(unknown[i], 32'h0, NO_REGISTER);
      expect_write(unknown[i], 32'h1234_5678, NO_REGISTER);
    end
    for (int i = 0; i < 9; i++) expect_write(read_only[i], 32'h0, NO_REGISTER);
    expect_read(16'h0000, IDENTIFIER);
    for (int i = 0; i < 4; i++) begin
      transfer(commands[i], 16'h0004, 32'h0, ignored, status);
      check(status === NO_REGISTER, $sformatf("command %02x: status %02x, expected 03", commands[i], status));
    end
    check(lane_enable === 24'hFFFFFF, "an unknown command changed the lane enables");
  endtask

  task automatic test_core;
    int expected [6];
    $display("tb_regs: core registers");
    expect_read(16'h0004, 32'h00FF_FFFF);
    expect_write(16'h0004, 32'h00A5_A5A5);
    check(lane_enable === 24'hA5A5A5, "lane enable port after write");
    expect_read(16'h0004, 32'h00A5_A5A5);
    expect_write(16'h0004, 32'hFFFF_FFFF);
    expect_read(16'h0004, 32'h00FF_FFFF);

    aligned = 24'h123456;
    board = 3'd5;
    #200;
    expect_read(16'h0005, 32'h0012_3456);
    expect_read(16'h0006, 32'h0000_0005);

    expected = '{(VARIANT != 0) ? 96 : 28, 720, 480, 40, 28, 1000};
    for (int t = 0; t < 6; t++) expect_read(16'h0200 + 16'(t), 32'(expected[t]));

    drift_writes = 0;
    expect_write(16'h1000, 32'hFFFF_0000 | (3 << 11) | 32'h155);
    check(drift_address === 14'h1955, "drift table address port");
    expect_write(16'h1001, 32'h0000_00F7);
    check(drift_writes == 1, $sformatf("%0d drift table write pulses for one write", drift_writes));
    check(drift_last_address === 14'h1955 && drift_last_data === 5'h17, "drift table write address or data");
    expect_read(16'h1000, 32'h0000_1955);
    expect_read(16'h1001, 32'h0000_0017);
  endtask

  task automatic test_core_counters;
    logic [15:0] address;
    $display("tb_regs: core counters");
    @(posedge clk_core) #1;
    for (int c = 0; c < 12; c++) core_increment[c] = 10'(c + 1);
    core_cycles(10);
    for (int c = 0; c < 12; c++) core_increment[c] = '0;
    for (int c = 0; c < 12; c++) begin
      address = (c < 8) ? 16'h0010 + 16'(c) : 16'h0011 + 16'(c);
      expect_read(address, 32'(10 * (c + 1)));
    end
    for (int c = 0; c < 12; c += 3) begin
      address = (c < 8) ? 16'h0010 + 16'(c) : 16'h0011 + 16'(c);
      expect_write(address, 32'hDEAD_BEEF);
    end
    for (int c = 0; c < 12; c++) begin
      address = (c < 8) ? 16'h0010 + 16'(c) : 16'h0011 + 16'(c);
      expect_read(address, (c % 3 == 0) ? 32'h0 : 32'(10 * (c + 1)));
    end
  endtask

  task automatic test_counting;
    $display("tb_regs: counters read and cleared while they count");
    // Every core cycle adds 1023, so a value taken in one cycle is a multiple of 1023.
    expect_write(16'h0011, 32'h0);
    @(posedge clk_core) #1;
    core_increment[1] = 10'd1023;
    core_increment[0] = 10'd1;
    #1000;
    read_value(16'h0011, first, status);
    check(status === DONE && first % 1023 == 0 && first != 0,
          $sformatf("counter read while counting: %08x, status %02x", first, status));
    read_value(16'h0011, second, status);
    check(status === DONE && second % 1023 == 0 && second > first,
          $sformatf("second read while counting: %08x after %08x", second, first));

    // cleared while counting by one each core cycle
    read_value(16'h0010, first, status);
    expect_write(16'h0010, 32'h0);
    read_value(16'h0010, second, status);
    check(status === DONE && second != 0 && second < 32'd1300,
          $sformatf("counter cleared while counting reads %0d", second));
    @(posedge clk_core) #1;
    core_increment[0] = '0;
    core_increment[1] = '0;

    // the counter unit itself: wrap, clear with increment, clear alone
    @(posedge clk_core) #1;
    unit_rst = 1'b0;
    unit_increment[0] = 32'hFFFF_FFF0;
    @(posedge clk_core) #1;
    unit_increment[0] = 32'h0000_0020;
    @(posedge clk_core) #1;
    unit_increment[0] = '0;
    unit_read(1'b0, value);
    check(value === 32'h10, $sformatf("counter wraps to %08x, expected 00000010", value));
    core_cycles(4);
    unit_read(1'b0, value);
    check(value === 32'h10, $sformatf("counter reads %08x after its scan, expected 00000010", value));
    unit_increment[1] = 32'd7;
    core_cycles(3);
    unit_select = 1'b1;
    unit_index = 1'b1;
    unit_clear = 1'b1;
    unit_increment[1] = 32'd1;
    @(posedge clk_core) #1;
    unit_select = 1'b0;
    unit_clear = 1'b0;
    unit_increment[1] = '0;
    unit_read(1'b1, value);
    check(value === 32'd1, $sformatf("counter cleared in the cycle it counts reads %0d, expected 1", value));
    core_cycles(4);
    unit_read(1'b1, value);
    check(value === 32'd1, $sformatf("counter cleared in the cycle it counts reads %0d after its scan", value));
    @(posedge clk_core) #1;
    unit_select = 1'b1;
    unit_index = 1'b0;
    unit_clear = 1'b1;
    @(posedge clk_core) #1;
    unit_select = 1'b0;
    unit_clear = 1'b0;
    unit_read(1'b0, value);
    check(value === 32'd0, "counter clear without increment");
  endtask

  task automatic test_rx;
    int lanes [4] = '{3, 16, 17, 23};
    $display("tb_regs: rx counters of both banks");
    for (int b = 0; b < 2; b++)
      for (int l = 0; l < 12; l++)
        for (int o = 0; o < 5; o++) counts[b][l][o] = ((12 * b + l) * 5 + o) % 7 + 1;
    for (int n = 0; n < 7; n++) begin
      @(posedge clk_rx_left) #1;
      for (int l = 0; l < 12; l++) for (int o = 0; o < 5; o++) rx_event[0][o][l] = counts[0][l][o] > n;
      @(posedge clk_rx_left) #1;
      for (int o = 0; o < 5; o++) rx_event[0][o] = '0;
      @(posedge clk_rx_right) #1;
      for (int l = 0; l < 12; l++) for (int o = 0; o < 5; o++) rx_event[1][o][l] = counts[1][l][o] > n;
      @(posedge clk_rx_right) #1;
      for (int o = 0; o < 5; o++) rx_event[1][o] = '0;
      repeat (72) @(posedge clk_rx_left);
    end
    for (int lane = 0; lane < 24; lane++) begin
      for (int o = 0; o < 4; o++) expect_read(16'h0100 + 16'(4 * lane + o), 32'(counts[lane / 12][lane % 12][o]));
      expect_read(16'h0180 + 16'(lane), 32'(counts[lane / 12][lane % 12][4]));
    end
    expect_write(16'h0100 + 16'(4 * 3 + 2), 32'h0);
    expect_write(16'h0100 + 16'(4 * 17 + 1), 32'h0);
    expect_write(16'h0180 + 16'(23), 32'h0);
    counts[0][3][2] = 0;
    counts[1][5][1] = 0;
    counts[1][11][4] = 0;
    for (int i = 0; i < 4; i++) begin
      for (int o = 0; o < 4; o++)
        expect_read(16'h0100 + 16'(4 * lanes[i] + o), 32'(counts[lanes[i] / 12][lanes[i] % 12][o]));
      expect_read(16'h0180 + 16'(lanes[i]), 32'(counts[lanes[i] / 12][lanes[i] % 12][4]));
    end
  endtask

  task automatic test_sram;
    $display("tb_regs: SRAM registers and read window");
    expect_read(16'h2000, 32'd4);
    expect_write(16'h2000, 32'h5);
    check(accept_delay === 4'd5, "accept delay port");
    expect_read(16'h2000, 32'h5);
    expect_write(16'h2000, 32'd13);
    expect_read(16'h2000, 32'd12);
    expect_write(16'h2000, 32'h0000_0105);
    expect_read(16'h2000, 32'd12);
    expect_write(16'h2000, 32'd7);
    expect_read(16'h2000, 32'd7);

    spy_pointer = 12'hABC;
    spy_wraps = 32'h1234_5678;
    #100;
    expect_read(16'h2001, 32'h0000_0ABC);
    expect_read(16'h2002, 32'h1234_5678);

    repeat (3) begin
      @(posedge clk_sram) #1 refused_accept = 1'b1;
      @(posedge clk_sram) #1 refused_accept = 1'b0;
    end
    repeat (2) begin
      @(posedge clk_sram) #1 copy_mismatch = 1'b1;
      @(posedge clk_sram) #1 copy_mismatch = 1'b0;
    end
    expect_read(16'h2003, 32'd3);
    expect_read(16'h2004, 32'd2);
    expect_write(16'h2003, 32'h0);
    expect_read(16'h2003, 32'd0);
    expect_read(16'h2004, 32'd2);
    expect_write(16'h2004, 32'h0);
    expect_read(16'h2004, 32'd0);

    expect_write(16'h2010, 32'hFFFF_FFFE);
    expect_read(16'h2010, 32'h000F_FFFE);
    expect_read(16'h2011, sram_word(20'hFFFFE) & 36'hFFFF_FFFF);
    expect_read(16'h2011, 32'(sram_word(20'hFFFFE) >> 32));
    expect_read(16'h2010, 32'h000F_FFFF);
    expect_read(16'h2011, sram_word(20'hFFFFF) & 36'hFFFF_FFFF);
    expect_read(16'h2011, 32'(sram_word(20'hFFFFF) >> 32));
    expect_read(16'h2010, 32'h0000_0000);
    expect_write(16'h2010, 32'h0001_2345);
    expect_read(16'h2011, sram_word(20'h12345) & 36'hFFFF_FFFF);
    expect_write(16'h2010, 32'h0001_2345);
    expect_read(16'h2011, sram_word(20'h12345) & 36'hFFFF_FFFF);
  endtask

  task automatic test_refused;
    $display("tb_regs: domains in reset and without clock");
    expect_write(16'h0004, 32'h0000_FFFF);
    hold_core = 1'b1;
    #400;
    expect_write(16'h0004, 32'h000F_0F0F, REFUSED);
    expect_read(16'h0004, 32'h0, REFUSED);
    expect_write(16'h0010, 32'h0, REFUSED);
    hold_core = 1'b0;
    #2000;
    check(lane_enable === 24'hFFFFFF, $sformatf("lane enables %06x after a refused write", lane_enable));
    expect_read(16'h0004, 32'h00FF_FFFF);

    hold_sram = 1'b1;
    #400;
    expect_write(16'h2000, 32'd9, REFUSED);
    hold_sram = 1'b0;
    #2000;
    expect_read(16'h2000, 32'd4);

    expect_write(16'h0004, 32'h0012_3456);
    run_core = 0;
    #1000;
    expect_read(16'h0004, 32'h0, REFUSED);
    expect_write(16'h0004, 32'h0065_4321, REFUSED);
    run_core = 1;
    #1000;
    check(lane_enable === 24'h123456, "lane enables changed by a write to a domain without clock");
    expect_read(16'h0004, 32'h0012_3456);

    run_rx_right = 0;
    #1000;
    expect_read(16'h0130, 32'h0, REFUSED);
    run_rx_right = 1;
    #1000;
    expect_read(16'h0130, 32'(counts[1][0][0]));
  endtask

  // Stall the SRAM read window and release it a number of control cycles
  // after the access start, the 24th rising edge of a read.
  task automatic stalled_read(input int release_after, input logic [7:0] expected_status);
    logic [31:0] data;
    logic [7:0]  status;
    sram_stall = 1;
    expect_write(16'h2010, 32'h0000_0040);
    fork
      transfer(READ, 16'h2011, 32'h0, data, status);
      begin
        wait (spi_rises == 24);
        control_cycles(release_after);
        sram_stall = 0;
      end
    join
    check(status === expected_status,
          $sformatf("read released %0d cycles after its start: status %02x, expected %02x", release_after, status, expected_status));
    check(data === ((expected_status == DONE) ? sram_word(20'h40) & 36'hFFFF_FFFF : 32'h0),
          $sformatf("read released %0d cycles after its start: data %08x", release_after, data));
    sram_stall = 0;
  endtask

  task automatic test_timeout;
    logic [31:0] data;
    logic [7:0]  status;
    $display("tb_regs: time-out and stale acknowledge");
    // at 10 MHz the read data is needed before the time-out
    sram_stall = 1;
    expect_write(16'h2010, 32'h0000_0040);
    expect_read(16'h2011, 32'h0, TIMED_OUT);
    sram_stall = 0;
    #1000;

    // at 1 MHz the 64-cycle time-out decides
    sck_high = 500.0;
    sck_low  = 500.0;
    stalled_read(0, DONE);
    stalled_read(50, DONE);
    stalled_read(68, TIMED_OUT);
    stalled_read(200, TIMED_OUT);

    // The stalled read times out, and its acknowledge comes during the next
    // access to the same domain, which must still get its own data.
    expect_write(16'h2000, 32'd11);
    sram_stall = 1;
    expect_write(16'h2010, 32'h0000_0077);
    expect_read(16'h2011, 32'h0, TIMED_OUT);
    fork
      transfer(READ, 16'h2000, 32'h0, data, status);
      begin
        wait (spi_rises == 24);
        control_cycles(6);
        sram_stall = 0;
      end
    join
    check(status === DONE && data === 32'd11,
          $sformatf("read after a stale acknowledge: %08x status %02x, expected 0000000b status 04", data, status));

    // the same at 10 MHz
    sck_high = 50.0;
    sck_low  = 50.0;
    sram_stall = 1;
    expect_write(16'h2010, 32'h0000_0078);
    expect_read(16'h2011, 32'h0, TIMED_OUT);
    fork
      transfer(READ, 16'h2000, 32'h0, data, status);
      begin
        wait (spi_rises == 24);
        control_cycles(4);
        sram_stall = 0;
      end
    join
    check(status === DONE && data === 32'd11,
          $sformatf("read after a stale acknowledge at 10 MHz: %08x status %02x", data, status));

    // While a stalled read holds the SRAM domain, a write to it times out
    // too. It is carried out once the read is released, being the latest
    // request by then.
    sram_stall = 1;
    expect_write(16'h2010, 32'h0000_0079);
    expect_read(16'h2011, 32'h0, TIMED_OUT);
    expect_write(16'h2000, 32'd3, TIMED_OUT);
    sram_stall = 0;
    #1000;
    expect_read(16'h2000, 32'd3);
  endtask

  task automatic test_soft_reset;
    $display("tb_regs: soft resets");
    for (int d = 0; d < 6; d++) soft_pulses[d] = 0;
    expect_write(16'h0004, 32'h0000_00FF);
    expect_write(16'h2000, 32'd6);
    expect_write(16'h0002, 32'h0000_0022);
    #1000;
    check(soft_pulses[1] == 1 && soft_pulses[5] == 1, "one reset pulse each for core and SRAM");
    check(soft_pulses[0] + soft_pulses[2] + soft_pulses[3] + soft_pulses[4] == 0, "reset pulse for a domain not requested");
    check(lane_enable === 24'hFFFFFF, "core soft reset did not restore the lane enables");
    expect_read(16'h2000, 32'd4);
    expect_read(16'h0002, 32'h0);
    expect_read(16'h0001, 32'h0000_0007);

    expect_write(16'h0002, 32'h0000_001D);
    #1000;
    check(soft_pulses[0] == 1 && soft_pulses[2] == 1 && soft_pulses[3] == 1 && soft_pulses[4] == 1,
          "one reset pulse each for machine, rx left, rx right and tx");
    expect_read(16'h0001, 32'h0000_0007);

    // A second request while the first is still in progress has no effect.
    // The core clock is stopped so that the core stays in reset.
    run_core = 0;
    #200;
    expect_write(16'h0002, 32'h0000_0002);
    #1000;
    expect_read(16'h0001, 32'h0000_0207);
    expect_write(16'h0002, 32'h0000_0002);
    run_core = 1;
    #1000;
    check(soft_pulses[1] == 2, $sformatf("%0d core reset pulses, expected 2", soft_pulses[1]));
    expect_read(16'h0001, 32'h0000_0007);
  endtask

  // Release the core reset at a scanned time around the access start of a
  // write and check that the write is either refused without effect or done.
  // The scan must place one access start in the first core cycle after the
  // reset ends.
  realtime reset_end, access_begin;
  always @(negedge rst_core) reset_end = $realtime;
  always @(posedge clk_control) if (port.access_start) access_begin = $realtime;

  task automatic test_reset_edge;
    logic [31:0] ignored;
    logic [7:0]  status;
    int          first_cycle;
    real         offset;
    $display("tb_regs: accesses around the end of a core reset");
    done_seen = 0;
    refused_seen = 0;
    first_cycle = 0;
    for (int step = 0; step < 60; step++) begin
      hold_core = 1'b1;
      #300;
      fork
        transfer(WRITE, 16'h0004, 32'h00C3_3C5A, ignored, status);
        begin
          wait (spi_rises == 62);
          #(real'(step) * 4.0);
          hold_core = 1'b0;
        end
      join
      offset = access_begin - reset_end;
      if (offset > 0.0 && offset <= 12.5) first_cycle++;
      if (status === DONE) begin
        done_seen++;
        check(lane_enable === 24'hC33C5A, $sformatf("step %0d: write done but lane enables %06x", step, lane_enable));
      end else if (status === REFUSED) begin
        refused_seen++;
        #1500;
        check(lane_enable === 24'hFFFFFF, $sformatf("step %0d: write refused but lane enables %06x", step, lane_enable));
      end else
        check(0, $sformatf("step %0d: status %02x for a write %0.1f ns after the reset end", step, status, offset));
    end
    $display("tb_regs: %0d writes done and %0d refused around the reset end, %0d starting in its first core cycle",
             done_seen, refused_seen, first_cycle);
    check(done_seen > 0 && refused_seen > 0, "the scan did not cross the end of the reset");
    check(first_cycle > 0, "no access started in the first core cycle after the reset end");
    expect_write(16'h0004, 32'h00C3_3C5A);
    expect_read(16'h0004, 32'h00C3_3C5A);

    // A write already sent when its domain stops and goes into reset times
    // out, and is dropped rather than carried out after the reset.
    fork
      transfer(WRITE, 16'h0004, 32'h0011_2233, ignored, status);
      begin
        wait (spi_rises == 64);
        run_core = 0;
        #100;
        hold_core = 1'b1;
      end
    join
    check(status === TIMED_OUT, $sformatf("write cut by a reset: status %02x, expected 05", status));
    run_core = 1;
    #300;
    hold_core = 1'b0;
    #2000;
    check(lane_enable === 24'hFFFFFF, $sformatf("write cut by a reset was carried out after it: %06x", lane_enable));
    expect_read(16'h0004, 32'h00FF_FFFF);
  endtask

  task automatic test_control_reset;
    logic [31:0] ignored;
    $display("tb_regs: control reset and a cut transaction");
    expect_write(16'h0004, 32'h0000_1234);
    hold_control = 1'b1;
    #200;
    hold_control = 1'b0;
    #500;
    expect_read(16'h0004, 32'h0000_1234);
    transfer(READ, 16'h0004, 32'h0, ignored, status, 30);
    transfer(WRITE, 16'h0004, 32'h0000_5678, ignored, status, 66);
    expect_read(16'h0004, 32'h0000_5678);
    expect_read(16'h0000, IDENTIFIER);

    // 10 MHz with the shortest high and low times
    sck_high = 40.0;
    sck_low  = 60.0;
    expect_read(16'h0000, IDENTIFIER);
    expect_write(16'h0004, 32'h00AB_CDEF);
    expect_read(16'h0004, 32'h00AB_CDEF);
    sck_high = 60.0;
    sck_low  = 40.0;
    expect_read(16'h0000, IDENTIFIER);
    expect_write(16'h0004, 32'h0012_3456);
    expect_read(16'h0004, 32'h0012_3456);
    expect_read(16'h0180, 32'(counts[0][0][4]));
    sck_high = 50.0;
    sck_low  = 50.0;
  endtask

  initial begin
    #7;
    hold_control = 1'b0;
    hold_machine = 1'b0;
    hold_core = 1'b0;
    hold_rx_left = 1'b0;
    hold_rx_right = 1'b0;
    hold_tx = 1'b0;
    hold_sram = 1'b0;
    #2000;

    test_control();
    test_unknown();
    test_core();
    test_core_counters();
    test_counting();
    test_rx();
    test_sram();
    test_refused();
    test_timeout();
    test_soft_reset();
    test_reset_edge();
    test_control_reset();

    $display("tb_regs: core and rx acknowledges came %0d to %0d control cycles after the access start", fastest, slowest);
    if (errors == 0) $display("tb_regs: PASS, %0d checks (variant %s)", checks, (VARIANT != 0) ? "B" : "A");
    else             $display("tb_regs: FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("tb_regs: FAIL, the bench did not finish");
    $finish;
  end

endmodule

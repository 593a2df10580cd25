// SRAM domain reset during a spy copy: the cut copy and every queued accept are counted
`timescale 1ns / 1ps

module tb_spy_abandon #(
  parameter int VARIANT = 0
);

  localparam logic [7:0]  WRITE = 8'h01, READ = 8'h02;
  localparam logic [31:0] IDENTIFIER = (VARIANT != 0) ? 32'h5EED000B : 32'h5EED000A;
  localparam int          RECORD_WORDS = 177;

  logic control_clk = 1'b0, sram_clk = 1'b0;

  initial forever #10.0 control_clk = !control_clk;
  initial begin #1.3; forever #5.0 sram_clk = !sram_clk; end

  // a direct SRAM reset stands for the soft reset pulse of 8 control cycles
  logic port_down = 1'b1, sram_down = 1'b1;
  logic control_rst, sram_rst;
  logic [5:0] soft_reset;

  reset_sync control_reset (.clk(control_clk), .async_reset(port_down), .reset(control_rst));
  reset_sync sram_reset    (.clk(sram_clk),    .async_reset(sram_down || soft_reset[5]), .reset(sram_rst));

  // register port and the SRAM domain
  logic             spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire              spi_miso;
  logic [3:0][3:0]  request_tag, ack_tag;
  logic [3:0][31:0] ack_data;
  logic [3:0]       remote_ready, remote_beat;
  logic             request_write, spy_freeze;
  logic [15:0]      request_address;
  logic [31:0]      request_data;
  logic [1:0]       machine_count = '0;

  always #12.5 machine_count <= machine_count + 2'd1;

  assign ack_tag[2:0]      = '0;
  assign ack_data[2:0]     = '0;
  assign remote_ready[2:0] = '0;
  assign remote_beat[2:0]  = '0;

  reg_port #(.VARIANT(VARIANT)) port (
    .clk(control_clk), .rst(control_rst),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .request_tag, .request_write, .request_address, .request_data,
    .ack_tag, .ack_data, .remote_ready, .remote_beat,
    .machine_lock(1'b1), .osc_lock(1'b1), .machine_beat(machine_count[1]),
    .domain_reset({sram_rst, 5'd0}), .soft_reset, .spy_freeze);

  logic         accept = 1'b0;
  logic [3:0]   accept_buffer_slot = '0, accept_delay;
  logic [7:0]   accept_event_slot = '0, slot_count = 8'd20;
  logic [8:0]   row_address, row_address_q;
  logic [287:0] row_data;
  logic [19:0]  sram_addr;
  logic [35:0]  sram_dq_out;
  logic [3:0]   sram_bw_n;
  logic         sram_dq_drive, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n;

  sram_domain_ooc sram_domain (
    .clk(sram_clk), .rst(sram_rst),
    .request_tag(request_tag[3]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[3]), .ack_data(ack_data[3]), .ready(remote_ready[3]), .beat(remote_beat[3]),
    .accept_delay, .accept, .accept_buffer_slot, .accept_cut(1'b0), .accept_event_slot, .slot_count, .freeze(spy_freeze),
    .row_address, .row_data, .sram_addr, .sram_dq_out, .sram_dq_drive, .sram_dq_in(36'h0),
    .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n);

  // pre-buffer: a full-length record in every slot, data two cycles after the row address
  logic [287:0] prebuffer [512];

  always @(posedge sram_clk) begin
    row_address_q <= row_address;
    row_data      <= prebuffer[row_address_q];
  end

  initial
    for (int slot = 0; slot < 16; slot++) begin
      logic [35:0] record [256];
      for (int w = 0; w < 256; w++) record[w] = {4'h0, $urandom()};
      record[0] = {4'hA, 16'(100 + slot), 8'd192, 6'd32, 2'b00};
      record[RECORD_WORDS - 1] = {4'hE, 16'(100 + slot), 16'(RECORD_WORDS)};
      for (int row = 0; row < 32; row++)
        for (int column = 0; column < 8; column++)
          prebuffer[32 * slot + row][36 * column +: 36] = (8 * row + column < RECORD_WORDS) ? record[8 * row + column] : '0;
    end

  // SRAM writes seen at the pins
  int writes = 0;

  always @(posedge sram_clk) if (!sram_ce_n && !sram_we_n) writes++;

  // checks
  int checks = 0, errors = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  `include "spi_master.svh"

  logic [7:0] done;

  task automatic read_register(input logic [15:0] address, output longint value);
    logic [31:0] data;
    logic [7:0]  status;
    spi_frame(READ, address, 32'h0, data, status);
    check(status === done, $sformatf("read of %04x ended with status %02x", address, status));
    value = longint'(data);
  endtask

  // refused accepts and copy mismatches since the last look
  longint refused = 0, mismatches = 0;

  task automatic expect_counts(input int expected, input string what);
    longint refused_now, mismatches_now, rise;
    read_register(16'h2003, refused_now);
    read_register(16'h2004, mismatches_now);
    rise = (refused_now - refused) + (mismatches_now - mismatches);
    check(rise == expected,
          $sformatf("%s: refused accepts rose by %0d and copy mismatches by %0d, expected %0d in all",
                    what, refused_now - refused, mismatches_now - mismatches, expected));
    refused = refused_now;
    mismatches = mismatches_now;
  endtask

  // an accept without a record counts as refused, never as a mismatch
  task automatic expect_refused(input int expected, input string what);
    longint refused_now, mismatches_now;
    read_register(16'h2003, refused_now);
    read_register(16'h2004, mismatches_now);
    check(refused_now - refused == expected && mismatches_now == mismatches,
          $sformatf("%s: refused accepts rose by %0d and copy mismatches by %0d, expected %0d and 0",
                    what, refused_now - refused, mismatches_now - mismatches, expected));
    refused = refused_now;
    mismatches = mismatches_now;
  endtask

  task automatic send_accept(input int slot);
    @(posedge sram_clk) #1;
    slot_count = slot_count + 8'd1;
    accept = 1'b1;
    accept_buffer_slot = 4'(slot);
    accept_event_slot = slot_count - 8'd4;
    @(posedge sram_clk) #1;
    accept = 1'b0;
  endtask

  task automatic wait_writes(input int count);
    while (writes < count) @(posedge sram_clk);
    #1;
  endtask

  task automatic sram_reset_pulse();
    sram_down = 1'b1;
    #160;
    sram_down = 1'b0;
    #200;
  endtask

  int cut_points [5] = '{1, 8, 9, 90, RECORD_WORDS - 1};

  // Accepts queued behind a running copy, an optional one more that finds the
  // queue full, and a reset after the given number of the copy's words, or
  // with no cut point in the cycle after the last accept. With the queue full,
  // an accept sent as the reset ends must still get its record.
  task automatic queued_trial(input int queued, input int cut, input bit overflow);
    int    start, sent, after_reset;
    string what;
    what = $sformatf("%0d accepts queued behind a copy", queued);
    if (overflow) what = {what, " and one refused at once"};
    if (cut == 0) what = {what, ", SRAM reset in the cycle after the last accept"};
    else          what = {what, $sformatf(", SRAM reset after %0d of %0d words", cut, RECORD_WORDS)};
    start = writes;
    send_accept(1);
    wait_writes(start + 1);
    for (int k = 0; k < queued; k++) send_accept(2 + k);
    if (overflow) send_accept(11);
    sent = 1 + queued + int'(overflow);
    if (cut > 0) wait_writes(start + cut);

    fork
      sram_reset_pulse();
      if (overflow) begin
        @(negedge sram_rst);
        after_reset = writes;
        send_accept(12);
      end
    join
    #3000;
    if (overflow) begin
      check(writes - after_reset == RECORD_WORDS,
            $sformatf("%s: the accept at the end of the reset wrote %0d words", what, writes - after_reset));
      check(after_reset - start < RECORD_WORDS, $sformatf("%s: the cut copy wrote %0d words", what, after_reset - start));
    end else
      check(writes - start < RECORD_WORDS, $sformatf("%s: %0d words written", what, writes - start));
    expect_refused(sent, what);
  endtask

  initial begin
    logic [31:0] data;
    logic [7:0]  status;
    int          start;

    #100;
    port_down = 1'b0;
    sram_down = 1'b0;
    #1000;
    spi_frame(READ, 16'h0000, 32'h0, data, done);
    check(data === IDENTIFIER, $sformatf("identifier read %08x with status %02x", data, done));
    expect_counts(0, "after power-up");

    // a whole copy counts nothing
    start = writes;
    send_accept(1);
    #4000;
    check(writes - start == RECORD_WORDS, $sformatf("whole copy wrote %0d words", writes - start));
    expect_counts(0, "whole copy");

    // a reset with no copy running counts nothing
    sram_reset_pulse();
    expect_counts(0, "SRAM reset with the copier idle");

    // a reset after a given number of the copy's words
    foreach (cut_points[i]) begin
      start = writes;
      send_accept(2 + i);
      wait_writes(start + cut_points[i]);
      sram_reset_pulse();
      #3000;
      check(writes - start < RECORD_WORDS, $sformatf("copy cut after %0d words wrote all %0d", cut_points[i], writes - start));
      expect_counts(1, $sformatf("SRAM reset after %0d of %0d words of a copy", cut_points[i], RECORD_WORDS));
    end

    // the soft reset request over SPI, whose pulse starts once the write's
    // data is in, meets a copy that started a microsecond before
    start = writes;
    fork
      spi_frame(WRITE, 16'h0002, 32'h20, data, status);
      begin
        #5400;
        send_accept(9);
      end
    join
    #3000;
    check(status === done, $sformatf("soft reset request ended with status %02x", status));
    check(writes - start > 0 && writes - start < RECORD_WORDS,
          $sformatf("copy under the soft reset wrote %0d words", writes - start));
    expect_counts(1, $sformatf("SRAM soft reset after %0d of %0d words of a copy", writes - start, RECORD_WORDS));

    // accepts waiting in the queue are dropped by the reset
    queued_trial(1, 8, 1'b0);
    queued_trial(2, 90, 1'b0);
    queued_trial(8, 40, 1'b0);
    queued_trial(8, RECORD_WORDS - 1, 1'b1);
    queued_trial(8, 0, 1'b0);
    queued_trial(8, 0, 1'b1);

    // A freeze that arrives during a copy holds the eight accepts behind it.
    // The reset drops them, and the accepts that the freeze refuses while they
    // are being counted must be counted as well.
    start = writes;
    fork
      spi_frame(WRITE, 16'h0003, 32'h1, data, status);
      begin
        #5400;
        for (int k = 0; k < 9; k++) send_accept(k);
      end
    join
    #3000;
    check(status === done, $sformatf("freeze request ended with status %02x", status));
    check(writes - start == RECORD_WORDS, $sformatf("copies before the freeze wrote %0d words", writes - start));
    expect_refused(0, "nine accepts before the freeze");
    fork
      sram_reset_pulse();
      begin
        @(negedge sram_rst);
        for (int k = 0; k < 6; k++) send_accept(k);
      end
    join
    #1000;
    check(writes - start == RECORD_WORDS, $sformatf("frozen copier wrote %0d words", writes - start - RECORD_WORDS));
    expect_refused(8 + 6, "8 accepts held by a freeze, SRAM reset, 6 accepts refused by the freeze after it");
    spi_frame(WRITE, 16'h0003, 32'h0, data, status);
    check(status === done, $sformatf("freeze release ended with status %02x", status));

    // and a whole copy afterwards still counts nothing
    start = writes;
    send_accept(10);
    #4000;
    check(writes - start == RECORD_WORDS, $sformatf("whole copy after the resets wrote %0d words", writes - start));
    expect_counts(0, "whole copy after the resets");

    if (errors == 0) $display("tb_spy_abandon: PASS, %0d checks", checks);
    else             $display("tb_spy_abandon: FAIL, %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_spy_abandon: FAIL, time-out");
    $finish;
  end

endmodule

// Register port in reset or without clock: no access may read as done
`timescale 1ns / 1ps

module tb_port_idle #(
  parameter int VARIANT = 0
);

  localparam logic [7:0]  WRITE = 8'h01, READ = 8'h02;
  localparam logic [31:0] IDENTIFIER = (VARIANT != 0) ? 32'h5EED000B : 32'h5EED000A;
  localparam logic [2:0]  BOARD = 3'd5;
  localparam logic [31:0] LANES_DEFAULT = 32'h00FF_FFFF;

  // clocks, the control clock can stop at either level
  logic control_clk = 1'b0, core_clk = 1'b0;
  bit   control_run = 1;

  initial forever begin #10.0; if (control_run) control_clk = !control_clk; end
  initial begin #2.9; forever begin #6.25; core_clk = !core_clk; end end

  // reset_n and the oscillator PLL's lock hold the control domain, the core
  // domain leaves reset on its own
  logic port_down = 1'b1, core_down = 1'b1;
  logic control_rst, core_rst;

  reset_sync control_reset (.clk(control_clk), .async_reset(port_down), .reset(control_rst));
  reset_sync core_reset    (.clk(core_clk),    .async_reset(core_down), .reset(core_rst));

  // port and core block; the other channels never become ready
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
    .domain_reset({5'd0, core_rst}), .soft_reset, .spy_freeze);

  logic [9:0]  no_increment [12];
  logic [23:0] lane_enable;
  logic        drift_write;
  logic [13:0] drift_address;
  logic [4:0]  drift_data;

  initial for (int c = 0; c < 12; c++) no_increment[c] = '0;

  core_regs #(.VARIANT(VARIANT)) core_block (
    .clk(core_clk), .rst(core_rst),
    .request_tag(request_tag[0]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[0]), .ack_data(ack_data[0]), .ready(remote_ready[0]), .beat(remote_beat[0]),
    .aligned(24'h0), .board(BOARD), .count_increment(no_increment), .lane_enable,
    .drift_write, .drift_address, .drift_data);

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

  // accesses made while the port cannot answer, judged once the done status is known
  typedef struct {
    string       when;
    logic [7:0]  command;
    logic [15:0] address;
    logic [7:0]  status;
    logic [31:0] data;
  } blind_t;

  blind_t blind [$];

  task automatic blind_access(input string when, input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] data = 32'h0001_2345);
    blind_t access;
    access.when = when;
    access.command = command;
    access.address = address;
    spi_frame(command, address, data, access.data, access.status);
    blind.push_back(access);
  endtask

  task automatic blind_set(input string when);
    blind_access(when, READ, 16'h0006);
    blind_access(when, READ, 16'h0001);
    blind_access(when, READ, 16'h0000);
    blind_access(when, WRITE, 16'h0004);
  endtask

  logic [7:0] done;

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    spi_frame(READ, address, 32'h0, data, status);
    check(status === done && data === expected,
          $sformatf("%s: read of %04x gave status %02x data %08x, expected %02x and %08x",
                    what, address, status, data, done, expected));
  endtask

  initial begin
    logic [31:0] data;
    logic [7:0]  cut_status, documented_done;
    string       documented;

    // power-up with reset_n low; the core domain runs, so only the port is down
    #100 core_down = 1'b0;
    #2000;
    blind_set("port in reset");

    // the done status, from a read that only a running port can answer
    port_down = 1'b0;
    #1000;
    spi_frame(READ, 16'h0000, 32'h0, data, done);
    check(data === IDENTIFIER, $sformatf("identifier read %08x with status %02x", data, done));
    if ($value$plusargs("documented_done=%s", documented) && documented.len() == 2
        && $sscanf(documented, "%h", documented_done) == 1)
      check(done === documented_done,
            $sformatf("done status %02x, the interface document gives %02x", done, documented_done));
    else
      check(1'b0, $sformatf("no done status from the interface document (+documented_done=%s)", documented));
    check(done !== 8'h00 && done !== 8'hFF,
          $sformatf("done status %02x is what an idle spi_miso held low (00) or high (ff) gives", done));
    expect_read(16'h0006, 32'(BOARD), "board number");
    expect_read(16'h0004, LANES_DEFAULT, "lane enable after a write while the port was in reset");

    // control clock stopped with spi_miso low, after a complete transfer
    #55;
    control_run = 0;
    #500;
    blind_set("control clock stopped low");
    control_run = 1;
    #1000;
    expect_read(16'h0004, LANES_DEFAULT, "lane enable after a write without control clock");

    // control clock stopped with spi_miso high: cut a read of the identifier
    // once its bit 30, a one, is on the line
    spi_frame(READ, 16'h0000, 32'h0, data, cut_status, 33);
    #60;
    control_run = 0;
    check(spi_miso === 1'b1, "spi_miso is high before the control clock stops");
    spi_cs_n = 1'b1;
    #500;
    blind_set("control clock stopped high");
    control_run = 1;
    #1000;
    expect_read(16'h0004, LANES_DEFAULT, "lane enable after a write without control clock");

    // reset_n low again with the port running
    port_down = 1'b1;
    #500;
    blind_set("port in reset after a run");
    port_down = 1'b0;
    #1000;
    expect_read(16'h0004, LANES_DEFAULT, "lane enable after a write while the port was in reset");
    expect_read(16'h0000, IDENTIFIER, "identifier");

    foreach (blind[i]) begin
      string kind;
      kind = (blind[i].command == WRITE) ? "write" : "read";
      check(blind[i].status !== done,
            $sformatf("%s: %s of %04x ended with status %02x data %08x, the done status",
                      blind[i].when, kind, blind[i].address, blind[i].status, blind[i].data));
    end

    $display("tb_port_idle: done status %02x, %0d accesses while the port could not answer", done, blind.size());
    if (errors == 0) $display("tb_port_idle: PASS, %0d checks", checks);
    else             $display("tb_port_idle: FAIL, %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #1ms;
    $display("tb_port_idle: FAIL, time-out");
    $finish;
  end

endmodule

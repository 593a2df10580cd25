// Four-state run of the top level after reset: reports any X or Z on its outputs
`timescale 1ps/1ps

`ifndef DUT_MODULE
`define DUT_MODULE seeder_top
`endif

module tb_xcheck;

  parameter int VARIANT = 0;
  parameter longint RUN_PS = 20_000_000;
  parameter longint CHECK_FROM_PS = 12_000_000;

  logic mclk = 1'b1;
  logic osc_clk = 1'b0;
  logic reset_n = 1'b0;
  logic sync_in = 1'b0;
  logic [23:0] rx = '0;
  wire  [7:0] tx;
  wire  spi_miso, sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n;
  wire  [19:0] sram_addr;
  wire  [35:0] sram_dq;
  wire  [3:0] sram_bw_n, led;

  // the synthesised netlist has its variant built in and no parameter
`ifdef NETLIST
  `DUT_MODULE dut (
`else
  `DUT_MODULE #(.VARIANT(VARIANT)) dut (
`endif
    .mclk, .sync_in, .accept_in(1'b0), .rx, .tx, .osc_clk, .reset_n, .slot_addr(3'd2),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso,
    .sram_clk, .sram_addr, .sram_dq, .sram_bw_n, .sram_ce_n, .sram_we_n,
    .sram_oe_n, .sram_adv_n, .led
  );

  always #12500 mclk = ~mclk;
  always #20001 osc_clk = ~osc_clk;

  initial begin
    #2_000_000;
    reset_n = 1'b1;
  end

  // idles on every lane, K28.5 of alternating disparity on the 25/12 ns grid
  initial begin
    logic [19:0] pair;
    longint k;
    pair = 20'b0011111010_1100000101;
    for (k = 0; k < RUN_PS * 12 / 25000; k = k + 1) begin
      #(((k * 25000 + 6) / 12) - $time);
      rx = {24{pair[19 - (k % 20)]}};
    end
  end

  // sync at the start of slot 20, sampled by the edge at 12 us
  initial begin
    #(20 * 600_000 - 23_000);
    sync_in = 1'b1;
    #25_000;
    sync_in = 1'b0;
  end

  int unknowns = 0;

  task automatic report(string name, logic unknown);
    if (unknown) begin
      unknowns = unknowns + 1;
      if (unknowns <= 20) $display("X: %0t ps %s is unknown", $time, name);
    end
  endtask

  initial begin
    #(CHECK_FROM_PS);
    while ($time < RUN_PS) begin
      #5000;
      report("tx", $isunknown(tx));
      report("led", $isunknown(led));
      report("spi_miso", $isunknown(spi_miso));
      report("sram controls", $isunknown({sram_clk, sram_addr, sram_bw_n, sram_ce_n, sram_we_n,
                                          sram_oe_n, sram_adv_n}));
    end
    if (unknowns != 0) begin
      $display("tb_xcheck: %0d unknown samples after %0d ps", unknowns, CHECK_FROM_PS);
      $fatal(1);
    end
    $display("tb_xcheck: no unknown values from %0d to %0d ps", CHECK_FROM_PS, RUN_PS);
    $finish;
  end

endmodule

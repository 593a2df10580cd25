// Stand-in for seeder_top that sends input lanes 0 to 7 back out after a fixed delay
`timescale 1ps/1ps

module tb_loopback #(
  parameter int VARIANT = 0
) (
  input  logic        mclk,
  input  logic        sync_in,
  input  logic        accept_in,
  input  logic [23:0] rx,
  output logic [7:0]  tx,
  input  logic        osc_clk,
  input  logic        reset_n,
  input  logic [2:0]  slot_addr,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_n,
  output logic [3:0]  led
);

  logic [6:0] soft_reset = '0;
  logic       sram_dq_drive = 1'b0;

  // 950 bits of 25/12 ns, rounded to the picosecond
  longint delay_ps = 1_979_167;
  initial void'($value$plusargs("loop_delay_ps=%d", delay_ps));

  for (genvar i = 0; i < 8; i++) begin : lane
    task automatic send(input logic value);
      #(delay_ps);
      if (!soft_reset[4]) tx[i] = value;
    endtask

    initial tx[i] = 1'b0;
    always @(posedge rx[i] or negedge rx[i])
      fork
        send(rx[i]);
      join_none
  end

  assign spi_miso   = 1'b0;
  assign sram_clk   = 1'b0;
  assign sram_addr  = '0;
  assign sram_dq    = 'z;
  assign sram_bw_n  = '1;
  assign sram_ce_n  = 1'b1;
  assign sram_we_n  = 1'b1;
  assign sram_oe_n  = 1'b1;
  assign sram_adv_n = 1'b1;
  assign led        = {3'b0, reset_n};

endmodule

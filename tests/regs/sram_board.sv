// The board between the SRAM controller's pins and the SRAM model: the clock
// forward of the top level and the delays of the interface budget
`timescale 1ns/1ps

module sram_board (
  input  logic        clk,
  input  logic [19:0] sram_addr,
  input  logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n,
  input  logic [3:0]  sram_bw_n,
  input  logic [35:0] sram_dq_out,
  input  logic        sram_dq_drive,
  output logic [35:0] sram_dq_in,
  output int          errors
);

  logic sram_clk;

  ODDRX1F clock_forward (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

  // delays
  // Every output, the forwarded clock included, reaches the SRAM 4.5 + 1.0 ns
  // after its edge, and read data reaches the FPGA 3.0 + 1.0 ns after the
  // SRAM's edge. Each change is carried by a process of its own, because an
  // intra-assignment delay in Verilator blocks its process and drops the
  // changes that follow within the delay.
  localparam realtime TO_SRAM = 5.5, TO_FPGA = 4.0;

  typedef struct packed {
    logic [19:0] addr;
    logic        ce_n, we_n, oe_n, adv_n;
    logic [3:0]  bw_n;
    logic [35:0] dq;
    logic        drive;
  } pins_t;

  pins_t       pins;
  logic        at_sram_clk = 1'b0;
  pins_t       at_sram = '{ce_n: 1'b1, we_n: 1'b1, oe_n: 1'b1, adv_n: 1'b1, bw_n: '1, default: '0};
  logic [35:0] sram_to_fpga, at_fpga_dq = '0;
  logic        sram_drives, at_fpga_drives = 1'b0;

  assign pins = '{addr: sram_addr, ce_n: sram_ce_n, we_n: sram_we_n, oe_n: sram_oe_n, adv_n: sram_adv_n,
                  bw_n: sram_bw_n, dq: sram_dq_out, drive: sram_dq_drive};

  task automatic clock_to_sram(input logic value);
    #TO_SRAM at_sram_clk = value;
  endtask

  task automatic pins_to_sram(input pins_t value);
    #TO_SRAM at_sram = value;
  endtask

  task automatic data_to_fpga(input logic [35:0] value, input logic drives);
    #TO_FPGA {at_fpga_dq, at_fpga_drives} = {value, drives};
  endtask

  initial forever begin @(sram_clk); fork clock_to_sram(sram_clk); join_none end
  initial forever begin @(pins); fork pins_to_sram(pins); join_none end
  initial forever begin @(sram_to_fpga, sram_drives); fork data_to_fpga(sram_to_fpga, sram_drives); join_none end

  int model_errors;

  sram_pipelined memory (
    .clk(at_sram_clk), .addr(at_sram.addr), .ce_n(at_sram.ce_n), .we_n(at_sram.we_n), .adv_n(at_sram.adv_n),
    .oe_n(at_sram.oe_n), .bw_n(at_sram.bw_n), .dq_from_fpga(at_sram.dq), .fpga_drives(at_sram.drive),
    .dq_to_fpga(sram_to_fpga), .sram_drives, .errors(model_errors));

  assign sram_dq_in = sram_dq_drive ? sram_dq_out : at_fpga_drives ? at_fpga_dq : 36'hX_XXXX_XXXX;

  // The model looks for both sides driving only at its clock edges, so an
  // overlap at the SRAM's pins is counted here whenever it starts.
  int contention = 0;

  always @(sram_drives, at_sram.drive)
    if (sram_drives && at_sram.drive) begin
      contention++;
      if (contention <= 5) $display("SRAM ERROR at %0.1f ns: both sides drive the data bus at the SRAM", $realtime);
    end

  assign errors = model_errors + contention;

endmodule

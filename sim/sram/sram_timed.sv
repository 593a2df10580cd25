// Pipelined SRAM model with setup, hold and clock to output times at its pins, simulation only.
// Every input is checked at every rising clock edge, which is stricter than
// a datasheet that checks the address only with a command, and oe_n is taken
// at the edge like the others. The read data leave their old value the output
// hold time after the edge and are driven invalid until the clock to output
// time, and the bus enable changes at the clock to output time.
`timescale 1ps/1ps
module sram_timed #(
  parameter longint SETUP_PS,
  parameter longint HOLD_PS,
  parameter longint CLOCK_TO_OUTPUT_PS,
  parameter longint OUTPUT_HOLD_PS = CLOCK_TO_OUTPUT_PS
) (
  input  logic        clk,
  input  logic [19:0] addr,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_n,
  input  logic        oe_n,
  input  logic [3:0]  bw_n,
  input  logic [35:0] dq_from_fpga,
  input  logic        fpga_drives,
  input  logic        report,
  output logic [35:0] dq_to_fpga,
  output logic        sram_drives,
  output int          errors,
  output int          quiet_pins
);

  // The model below runs on the clock delayed past the hold window, when the
  // value each edge took is known.
  localparam longint TAKEN_PS = HOLD_PS + 2;

  initial
    if (OUTPUT_HOLD_PS <= TAKEN_PS || OUTPUT_HOLD_PS > CLOCK_TO_OUTPUT_PS)
      $fatal(1, "sram_timed: output hold %0d ps must exceed hold %0d ps by more than 2 ps and not exceed clock to output %0d ps",
             OUTPUT_HOLD_PS, HOLD_PS, CLOCK_TO_OUTPUT_PS);

  // pins taken at each edge
  logic [19:0] addr_taken;
  logic [3:0]  bw_n_taken;
  logic [3:0]  control_taken;
  logic [36:0] data_taken;
  int          violations [4], changes [4];

  setup_hold_check #(.WIDTH(20), .SETUP_PS(SETUP_PS), .HOLD_PS(HOLD_PS), .NAME("sram_addr at the SRAM"))
    address_check (.clk, .value(addr), .report, .sampled(addr_taken),
                   .violations(violations[0]), .changes(changes[0]));

  setup_hold_check #(.WIDTH(4), .SETUP_PS(SETUP_PS), .HOLD_PS(HOLD_PS), .NAME("sram_bw_n at the SRAM"))
    byte_check (.clk, .value(bw_n), .report, .sampled(bw_n_taken),
                .violations(violations[1]), .changes(changes[1]));

  setup_hold_check #(.WIDTH(4), .SETUP_PS(SETUP_PS), .HOLD_PS(HOLD_PS),
                     .NAME("sram_ce_n, sram_we_n, sram_adv_n, sram_oe_n at the SRAM"))
    control_check (.clk, .value({ce_n, we_n, adv_n, oe_n}), .report, .sampled(control_taken),
                   .violations(violations[2]), .changes(changes[2]));

  setup_hold_check #(.WIDTH(37), .SETUP_PS(SETUP_PS), .HOLD_PS(HOLD_PS), .NAME("sram_dq written at the SRAM"))
    data_check (.clk, .value({fpga_drives, fpga_drives ? dq_from_fpga : 36'h0}), .report, .sampled(data_taken),
                .violations(violations[3]), .changes(changes[3]));

  // memory
  logic        memory_clk = 1'b0;
  logic [35:0] memory_dq;
  logic        memory_drives;
  int          protocol_errors;

  always @(posedge clk) #(TAKEN_PS) memory_clk = 1'b1;
  always @(negedge clk) #(TAKEN_PS) memory_clk = 1'b0;

  // The model's own bus check would compare the enable taken at the edge
  // with its output, a cycle apart, so the bus is checked at the pins below.
  sram_pipelined #(.BUS_CHECK(1'b0)) memory (
    .clk(memory_clk), .addr(addr_taken), .ce_n(control_taken[3]), .we_n(control_taken[2]),
    .adv_n(control_taken[1]), .oe_n(control_taken[0]), .bw_n(bw_n_taken),
    .dq_from_fpga(data_taken[35:0]), .fpga_drives(data_taken[36]),
    .dq_to_fpga(memory_dq), .sram_drives(memory_drives), .errors(protocol_errors));

  // outputs
  // Between output hold and clock to output the pins carry the inverse of the
  // old word, so a capture in that window reads neither word.
  logic [35:0] dq_leaving, dq_valid;

  transport_delay #(.WIDTH(36)) hold_delay (.in(memory_dq), .delay_ps(OUTPUT_HOLD_PS - TAKEN_PS), .out(dq_leaving));
  transport_delay #(.WIDTH(36)) output_delay (.in(memory_dq), .delay_ps(CLOCK_TO_OUTPUT_PS - TAKEN_PS), .out(dq_valid));

  assign dq_to_fpga = dq_leaving == dq_valid ? dq_valid : ~dq_valid;
  transport_delay #(.WIDTH(1)) enable_delay (.in(memory_drives), .delay_ps(CLOCK_TO_OUTPUT_PS - TAKEN_PS), .out(sram_drives));

  // bus turnaround at the pins
  int overlaps;

  bus_turnaround_check #(.NAME("data bus at the SRAM pins")) turnaround (
    .fpga_drives, .sram_drives, .report, .overlaps);

  assign errors = protocol_errors + overlaps + violations[0] + violations[1] + violations[2] + violations[3];
  assign quiet_pins = int'(changes[0] == 0) + int'(changes[1] == 0) + int'(changes[2] == 0) + int'(changes[3] == 0);

endmodule

// Behavioural model of a 1M x 36 pipelined SRAM without bus turnaround, simulation only.
// A command taken at clock edge k with ce_n and adv_n low is a write when we_n
// is low: its data is taken at edge k+2, with the byte writes of edge k. A
// read drives its word from edge k+1 to edge k+2 while oe_n is low, and a
// read right after a write to the same address returns the new word. The
// model counts protocol errors: write data not driven at edge k+2, both
// sides driving the bus, or read data due while oe_n is high.
`timescale 1ns/1ps
module sram_pipelined #(
  // the bus check compares the live drive enables in the middle of a cycle
  parameter bit BUS_CHECK = 1'b1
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
  output logic [35:0] dq_to_fpga,
  output logic        sram_drives,
  output int          errors
);

  logic [35:0] memory [logic [19:0]];

  typedef struct {
    bit          valid;
    bit          write;
    logic [19:0] address;
    logic [3:0]  bytes_n;
  } command_t;

  command_t first, second;
  logic     output_valid;

  initial begin
    errors = 0;
    first = '{default: 0};
    second = '{default: 0};
    output_valid = 1'b0;
    dq_to_fpga = '0;
  end

  function automatic logic [35:0] word(logic [19:0] address);
    return memory.exists(address) ? memory[address] : 36'h0;
  endfunction

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("SRAM ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  always @(posedge clk) begin
    // write data phase of the command two edges back
    if (second.valid && second.write) begin
      logic [35:0] updated;
      if (!fpga_drives) error($sformatf("write data for %05x not driven", second.address));
      updated = word(second.address);
      for (int b = 0; b < 4; b++)
        if (!second.bytes_n[b]) updated[9 * b +: 9] = dq_from_fpga[9 * b +: 9];
      memory[second.address] = updated;
    end

    // read output of the command one edge back
    output_valid <= first.valid && !first.write;
    if (first.valid && !first.write) dq_to_fpga <= word(first.address);

    second = first;
    first = '{valid: !ce_n && !adv_n, write: !we_n, address: addr, bytes_n: bw_n};
  end

  assign sram_drives = output_valid && !oe_n;

  always @(negedge clk) begin
    if (output_valid && oe_n) error("read data due while oe_n is high");
    if (BUS_CHECK && sram_drives && fpga_drives) error("both sides drive the data bus");
  end

endmodule

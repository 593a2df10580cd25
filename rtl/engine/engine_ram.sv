// One write and one read port, with the read registered (SYNC = 1) for block RAM
module engine_ram #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 512,
  parameter int SYNC  = 1
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] ram [DEPTH];

  always_ff @(posedge clk)
    if (write_enable)
      ram[write_addr] <= write_data;

  if (SYNC != 0) begin : registered
    always_ff @(posedge clk)
      read_data <= ram[read_addr];
  end else begin : direct
    assign read_data = ram[read_addr];
  end

endmodule

// Drift time to drift distance table of one sense layer
module engine_drift_table #(
  parameter string FILE = ""
) (
  input  logic        clk,
  input  logic [10:0] read_addr,
  output logic [4:0]  read_data,
  input  logic        write_enable,
  input  logic [10:0] write_addr,
  input  logic [4:0]  write_data
);

  logic [4:0] table_mem [2048];

  initial begin
    if (FILE != "")
      $readmemh(FILE, table_mem);
  end

  always_ff @(posedge clk) begin
    if (write_enable)
      table_mem[write_addr] <= write_data;
    read_data <= table_mem[read_addr];
  end

endmodule

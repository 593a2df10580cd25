// Spy pre-buffer: 16 records of 32 rows of eight 36-bit words, one block RAM per word column
module spy_prebuffer (
  input  logic         clk_core,
  input  logic [7:0]   write_enable,
  input  logic [8:0]   write_row [8],
  input  logic [35:0]  write_word [8],

  input  logic         clk_sram,
  input  logic [8:0]   row_address,
  output logic [287:0] row_data
);

  // Written on the core clock and read on the SRAM clock. The copier reads a
  // record only after the writer has finished it, so a row is never read
  // while it is written (specification, section "Spy buffer").
  for (genvar column = 0; column < 8; column++) begin : column_ram
    (* ram_style = "block" *) logic [35:0] prebuffer [512];
    logic [35:0] read_word;

    always_ff @(posedge clk_core)
      if (write_enable[column]) prebuffer[write_row[column]] <= write_word[column];

    always_ff @(posedge clk_sram) begin
      read_word                  <= prebuffer[row_address];
      row_data[36 * column +: 36] <= read_word;
    end
  end

endmodule

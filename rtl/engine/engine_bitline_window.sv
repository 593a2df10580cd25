// Window of a bit array for the compact line unit, two cycles after its start bin
module engine_bitline_window #(
  parameter int WIDTH = 65,
  parameter int PAD   = 8     // zero bins below bin 0 of the array
) (
  input  logic             clk,
  input  logic [255:0]     array,
  input  logic [7:0]       start,    // padded bin of window bit 0
  output logic [WIDTH-1:0] window
);

  // Coarse shift by 16 bins in the first cycle, fine shift in the second, each with the
  // largest step first so that every level is only as wide as the rest needs
  localparam int COARSE = WIDTH + 15;
  localparam int PADDED = PAD + 256 + 32;

  logic [COARSE-1:0] coarse;
  logic [3:0]        fine;

  always_ff @(posedge clk) begin
    logic [PADDED-1:0] level;
    level = {32'b0, array, {PAD{1'b0}}};
    for (int k = 3; k >= 0; k--)
      if (start[k + 4])
        level = level >> (16 << k);
    coarse <= level[COARSE-1:0];
    fine   <= start[3:0];
  end

  always_ff @(posedge clk) begin
    logic [COARSE-1:0] level;
    level = coarse;
    for (int k = 3; k >= 0; k--)
      if (fine[k])
        level = level >> (1 << k);
    window <= level[WIDTH-1:0];
  end

endmodule

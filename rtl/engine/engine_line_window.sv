// Window of a stereo bit array for a line unit: the steps of 64 bins and more are registered,
// the finer steps follow a cycle later without a register
module engine_line_window #(
  parameter int WIDTH = 61,
  parameter int LOW   = 30     // zero bins below bin 0 of the array
) (
  input  logic             clk,
  input  logic [255:0]     array,
  input  logic [7:0]       start,    // window bit i is padded bin start + i
  output logic [WIDTH-1:0] window    // a cycle after start
);

  // largest step first, so that synthesis keeps every level only as wide as the rest needs
  localparam int PADDED = LOW + 256 + WIDTH;
  localparam int COARSE = WIDTH + 63;

  logic [COARSE-1:0] coarse;
  logic [5:0]        fine;

  always_ff @(posedge clk) begin
    logic [PADDED-1:0] level;
    level = PADDED'({array, LOW'(0)});
    for (int k = 7; k >= 6; k--)
      if (start[k])
        level = level >> (1 << k);
    coarse <= level[COARSE-1:0];
    fine   <= start[5:0];
  end

  always_comb begin
    logic [COARSE-1:0] level;
    level = coarse;
    for (int k = 5; k >= 0; k--)
      if (fine[k])
        level = level >> (1 << k);
    window = level[WIDTH-1:0];
  end

endmodule

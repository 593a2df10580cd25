// Stereo prediction of one layer for the compact line unit, two cycles after its inputs
module engine_bitline_predict #(
  parameter int G      = 13,
  parameter int H      = 85,
  parameter int OFFSET = 0     // added in 16 u steps, so that the result is never negative
) (
  input  logic               clk,
  input  logic [4:0]         rho,
  input  logic [4:0]         d,
  input  logic               minus,
  input  logic signed [9:0]  r,
  input  logic signed [11:0] k,
  output logic [11:0]        q
);

  // Constant products as signed-digit sums of shifted terms, added as a balanced tree.
  // A product written with * would be mapped to a DSP block.
  function automatic logic signed [21:0] times(int factor, logic signed [21:0] value);
    logic signed [21:0] term [6];
    int rest, count;
    for (int i = 0; i < 6; i++)
      term[i] = '0;
    rest = factor;
    count = 0;
    for (int bit_number = 0; bit_number < 10; bit_number++) begin
      if (rest % 2 != 0) begin
        if ((rest & 3) == 1) begin
          term[count] = value <<< bit_number;
          rest = rest - 1;
        end else begin
          term[count] = -(value <<< bit_number);
          rest = rest + 1;
        end
        count++;
      end
      rest = rest >>> 1;
    end
    return (term[0] + term[1]) + (term[2] + term[3]) + (term[4] + term[5]);
  endfunction

  // products and the middle position, then the sum
  logic signed [21:0] gk, hr;
  logic [11:0]        base;

  always_ff @(posedge clk) begin
    logic [11:0] centre;
    centre = 12'(64 * rho) + 12'(32 + 16 * OFFSET);
    gk   <= times(G, 22'(k));
    hr   <= times(H, 22'(r));
    base <= minus ? centre - 12'(d) : centre + 12'(d);
  end

  always_ff @(posedge clk) begin
    logic signed [21:0] sum;
    sum = gk + hr;
    q <= base + 12'(sum >>> 8);
  end

endmodule

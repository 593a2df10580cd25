// Behavioural model of the ECP5 4:1 output DDR register, simulation only
`timescale 1ps/1ps
module ODDRX2F (SCLK, ECLK, RST, D3, D2, D1, D0, Q);
  parameter GSR = "ENABLED";
  input  SCLK, ECLK, RST, D3, D2, D1, D0;
  output reg Q;

  // Latency: D0..D3 are sampled at SCLK edge k and sent from SCLK edge k+1,
  // D0 first, one bit per ECLK half period.
  reg [3:0] loaded, sending;
  time      last_eclk_edge, half_period;

  initial begin
    loaded = 0;
    sending = 0;
    last_eclk_edge = 0;
    half_period = 0;
    Q = 0;
  end

  // The bit times are taken from the measured ECLK half period, because the
  // ECLK edge that coincides with SCLK has no defined order against it.
  always @(ECLK) begin
    if (last_eclk_edge != 0) half_period = $time - last_eclk_edge;
    last_eclk_edge = $time;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      loaded = 0;
      sending = 0;
      Q <= 0;
    end else begin
      sending = loaded;
      loaded = {D3, D2, D1, D0};
      Q <= sending[0];
      Q <= #(half_period)     sending[1];
      Q <= #(2 * half_period) sending[2];
      Q <= #(3 * half_period) sending[3];
    end
  end
endmodule

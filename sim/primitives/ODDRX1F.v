// Behavioural model of the ECP5 2:1 output DDR register, simulation only
`timescale 1ps/1ps
module ODDRX1F (SCLK, RST, D0, D1, Q);
  parameter GSR = "ENABLED";
  input  SCLK, RST, D0, D1;
  output Q;

  // D0 goes out while SCLK is high and D1 while it is low. The latency of the
  // real register is left out, so D0 = 1 and D1 = 0 forward SCLK unchanged.
  assign Q = RST ? 1'b0 : (SCLK ? D0 : D1);
endmodule

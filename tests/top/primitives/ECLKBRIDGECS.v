// Behavioural model of the ECP5 edge clock bridge, simulation only
`timescale 1ps/1ps
module ECLKBRIDGECS (CLK0, CLK1, SEL, ECSOUT);
  input  CLK0, CLK1, SEL;
  output ECSOUT;

  assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule

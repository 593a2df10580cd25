// Behavioural model of the ECP5 edge clock gate, simulation only
`timescale 1ps/1ps
module ECLKSYNCB (ECLKI, STOP, ECLKO);
  input  ECLKI, STOP;
  output ECLKO;

  // STOP is taken on the falling edge, so the output never glitches. It
  // stops and starts with a whole low phase.
  reg stopped;
  initial stopped = 1'b0;
  always @(negedge ECLKI) stopped <= STOP;
  assign ECLKO = ECLKI & ~stopped;
endmodule

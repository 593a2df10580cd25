// Behavioural model of the ECP5 dynamic input delay, simulation only
`timescale 1ps/1ps
module DELAYF (A, LOADN, MOVE, DIRECTION, Z, CFLAG);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  input  A, LOADN, MOVE, DIRECTION;
  output reg Z;
  output reg CFLAG;

  // Assumed: 128 taps of 25 ps. LOADN low loads DEL_VALUE, every rising edge
  // of MOVE steps one tap, up for DIRECTION 0 and down for DIRECTION 1.
  // CFLAG is set while a step would leave the range 0 to 127.
  localparam integer TAP_PS = 25;
  localparam integer TAPS   = 128;

  integer tap;

  initial begin
    tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
    Z = 0;
    CFLAG = 0;
  end

  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN !== 1'b0) begin
      if (DIRECTION === 1'b0 && tap < TAPS - 1) tap = tap + 1;
      else if (DIRECTION === 1'b1 && tap > 0)   tap = tap - 1;
    end

  always @(tap or DIRECTION)
    CFLAG = (DIRECTION === 1'b0) ? (tap == TAPS - 1) : (tap == 0);

  // transport delay keeps every edge in flight
  always @(A) Z <= #(tap * TAP_PS) A;
endmodule

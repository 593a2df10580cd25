// Fabric stand-ins for the I/O primitives, used only for out-of-context place and route
// nextpnr places IOLOGIC cells only next to a real pad, which an out-of-context
// run has none of. These keep every pin of the primitive in use so that the
// logic around them survives synthesis, and put a fabric register where the
// IOLOGIC register would be.
module IDDRX2F (input logic D, SCLK, ECLK, RST, ALIGNWD, output logic Q3, Q2, Q1, Q0);
  parameter GSR = "ENABLED";
  logic [3:0] shift;
  always_ff @(posedge SCLK) begin
    shift <= {shift[2:0], D ^ ALIGNWD};
    {Q3, Q2, Q1, Q0} <= RST ? 4'b0 : shift;
  end
endmodule

module ODDRX2F (input logic SCLK, ECLK, RST, D3, D2, D1, D0, output logic Q);
  parameter GSR = "ENABLED";
  always_ff @(posedge SCLK) Q <= RST ? 1'b0 : (D3 ^ D2 ^ D1 ^ D0);
endmodule

module DELAYF (input logic A, LOADN, MOVE, DIRECTION, output logic Z, CFLAG);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  assign Z = A ^ (MOVE & ~LOADN & DIRECTION);
  assign CFLAG = 1'b0;
endmodule

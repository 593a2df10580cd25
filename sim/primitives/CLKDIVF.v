// Behavioural model of the ECP5 edge clock divider, simulation only
`timescale 1ps/1ps
module CLKDIVF (CLKI, RST, ALIGNWD, CDIVX);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";
  input  CLKI, RST, ALIGNWD;
  output reg CDIVX;

  // As in the silicon, the output phase is set by the CLKI edge at which RST
  // is seen low: CDIVX rises on the first CLKI rising edge after that. A
  // rising edge of ALIGNWD holds the divider for one CLKI cycle, which slips
  // the output by one input cycle.
  integer half;
  integer count;
  reg     running, align_seen;

  initial begin
    if (DIV == "2.0")      half = 1;
    else if (DIV == "4.0") half = 2;
    else begin
      half = 1;
      $display("%m: DIV %s is not modelled", DIV);
      $finish;
    end
    CDIVX = 0;
    count = 0;
    running = 0;
    align_seen = 0;
  end

  // the divider output is written with blocking assignments, so logic on
  // CDIVX sees data launched on the same edge with its old value
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running = 0;
      CDIVX = 0;
      count = 0;
    end else if (ALIGNWD && !align_seen) begin
      align_seen = 1;
    end else if (!running) begin
      running = 1;
      count = 0;
      CDIVX = 1;
    end else begin
      align_seen = ALIGNWD;
      count = count + 1;
      if (count == half) begin
        count = 0;
        CDIVX = ~CDIVX;
      end
    end
  end
endmodule

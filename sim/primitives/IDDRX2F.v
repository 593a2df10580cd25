// Behavioural model of the ECP5 1:4 input DDR register, simulation only
`timescale 1ps/1ps
module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);
  parameter GSR = "ENABLED";
  input  D, SCLK, ECLK, RST, ALIGNWD;
  output reg Q3, Q2, Q1, Q0;

  // A change of D closer than this to an ECLK edge gives a random bit, so a
  // delay scan sees the edges of the eye.
  localparam integer SETUP_PS = 120;
  localparam integer HOLD_PS  = 120;

  // Latency: the four bits sampled on the ECLK edges inside SCLK cycle k
  // (rising edge together with SCLK, then falling, rising, falling) are on
  // Q0..Q3 from SCLK edge k+1, Q0 the earliest.
  reg  [7:0] history;
  time       history_time [0:7];
  time       last_d_change, previous_sclk;
  integer    i;

  initial begin
    history = 0;
    for (i = 0; i < 8; i = i + 1) history_time[i] = 0;
    last_d_change = 0;
    previous_sclk = 0;
    {Q3, Q2, Q1, Q0} = 4'b0;
  end

  // hold check on the newest sample
  always @(D) begin
    last_d_change = $time;
    if ($time > HOLD_PS && $time - history_time[0] < HOLD_PS)
      history[0] = $urandom & 1;
  end

  task sample_bit;
    reg value;
    begin
      value = D;
      if ($time > SETUP_PS && $time - last_d_change < SETUP_PS)
        value = $urandom & 1;
      history = {history[6:0], value};
      for (i = 7; i > 0; i = i - 1) history_time[i] = history_time[i-1];
      history_time[0] = $time;
    end
  endtask

  always @(posedge ECLK) sample_bit;
  always @(negedge ECLK) sample_bit;

  // ECLK and SCLK rise in the same time step, so samples are picked by time
  // stamp and not by event order.
  reg [3:0] word;
  integer   count;
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= 4'b0;
    end else begin
      word = 0;
      count = 0;
      for (i = 7; i >= 0; i = i - 1)
        if (history_time[i] >= previous_sclk && history_time[i] < $time && count < 4) begin
          word[count] = history[i];
          count = count + 1;
        end
      {Q3, Q2, Q1, Q0} <= {word[3], word[2], word[1], word[0]};
    end
    previous_sclk = $time;
  end

  always @(posedge ALIGNWD) $display("%m: ALIGNWD is not modelled and was ignored");
endmodule

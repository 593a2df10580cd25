// Behavioural model of the ECP5 PLL, simulation only
`timescale 1ps/1ps
module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
                CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG;
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3;
  output CLKOP, CLKOS, CLKOS2, CLKOS3;
  output reg LOCK;
  output INTLOCK, REFCLK, CLKINTFB;

  // Assumed behaviour: the loop is ideal. The feedback output is phase
  // aligned with CLKI, the other outputs are offset from it by CPHASE and
  // FPHASE (1/8) VCO cycles. CLKFB, the dynamic phase port, the ENCLK inputs
  // and standby are not modelled. LOCK rises LOCK_PS after the outputs start.
  localparam integer LOCK_PS = 5000000;

  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FEEDBACK_PHASE8 =
    (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 8 * CLKOS_CPHASE  + CLKOS_FPHASE  :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                                            8 * CLKOP_CPHASE  + CLKOP_FPHASE;

  reg [3:0] clock_out;
  assign CLKOP  = clock_out[0];
  assign CLKOS  = clock_out[1];
  assign CLKOS2 = clock_out[2];
  assign CLKOS3 = clock_out[3];
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  // reference measurement
  time    last_ref, ref_period, anchor;
  integer generation;
  reg     running;

  initial begin
    clock_out = 0;
    LOCK = 0;
    last_ref = 0;
    ref_period = 0;
    anchor = 0;
    generation = 0;
    running = 0;
  end

  always @(posedge CLKI) begin
    if (RST !== 1'b1) begin
      if (last_ref != 0 && !running) begin
        ref_period = $time - last_ref;
        anchor = $time;
        running = 1;
        generation = generation + 1;
      end
      last_ref = $time;
    end
  end

  always @(posedge RST) begin
    running = 0;
    last_ref = 0;
    LOCK = 0;
    clock_out = 0;
    generation = generation + 1;
  end

  always @(generation) begin : lock_timer
    integer my_generation;
    my_generation = generation;
    if (running) begin
      #(LOCK_PS);
      if (generation == my_generation && running) LOCK = 1;
    end
  end

  // Edge h of an output is at anchor + (phase + h * DIV * 8) VCO/16, computed
  // from the edge count each time so that rounding never accumulates.
  function time edge_time;
    input integer divider;
    input integer phase8;
    input integer half_cycle;
    reg signed [63:0] numerator, denominator, offset;
    begin
      numerator   = (2 * (phase8 - FEEDBACK_PHASE8) + 8 * divider * half_cycle);
      numerator   = numerator * $signed({1'b0, ref_period}) * CLKI_DIV;
      denominator = 16 * CLKFB_DIV * FEEDBACK_DIV;
      if (numerator >= 0) offset = (numerator + denominator / 2) / denominator;
      else                offset = -((-numerator + denominator / 2) / denominator);
      edge_time = $signed({1'b0, anchor}) + offset;
    end
  endfunction

  task automatic run_output;
    input integer index;
    input integer divider;
    input integer phase8;
    integer my_generation, half_cycle;
    time    next;
    begin
      forever begin
        wait (running);
        my_generation = generation;
        half_cycle = 0;
        while (edge_time(divider, phase8, half_cycle) < $time) half_cycle = half_cycle + 1;
        while (running && generation == my_generation) begin
          next = edge_time(divider, phase8, half_cycle);
          if (next > $time) #(next - $time);
          if (running && generation == my_generation)
            clock_out[index] = (half_cycle % 2 == 0);
          half_cycle = half_cycle + 1;
        end
        clock_out[index] = 0;
      end
    end
  endtask

  initial if (CLKOP_ENABLE  == "ENABLED") run_output(0, CLKOP_DIV,  8 * CLKOP_CPHASE  + CLKOP_FPHASE);
  initial if (CLKOS_ENABLE  == "ENABLED") run_output(1, CLKOS_DIV,  8 * CLKOS_CPHASE  + CLKOS_FPHASE);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, 8 * CLKOS2_CPHASE + CLKOS2_FPHASE);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, 8 * CLKOS3_CPHASE + CLKOS3_FPHASE);
endmodule

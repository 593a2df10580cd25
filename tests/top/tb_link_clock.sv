// Link clock start-up on the behavioural PLL, edge gate and divider models
`timescale 1ps/1ps

module tb_link_clock;

  localparam longint MCLK_PS = 25000;
  localparam longint TIMEOUT_PS = 40_000_000;

  logic mclk = 1'b0;
  logic reset_n = 1'b0;

  always #(MCLK_PS / 2) mclk = ~mclk;

  // clocks as in the top level
  logic clk_edge, clk_core, clk_machine, lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(2),   .CLKOP_CPHASE(1),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6),  .CLKOS2_CPHASE(1),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(12), .CLKOS3_CPHASE(1)
  ) pll (
    .CLKI(mclk), .CLKFB(clk_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_edge), .CLKOS(), .CLKOS2(clk_core), .CLKOS3(clk_machine),
    .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

  logic rst_start;
  reset_sync start_reset (.clk(clk_machine), .async_reset(!reset_n || !lock), .reset(rst_start));

  logic eclk, sclk, ready;
  logic [3:0] attempts;

  link_clock dut (
    .clk_edge, .clk_machine, .clk_core, .rst_start,
    .eclk, .sclk, .ready, .attempts);

  // +stuck_start keeps every attempt on the rising machine edge, which this
  // divider model always starts in the wrong phase, so the test must fail
  initial
    if ($test$plusargs("stuck_start")) begin
      wait (rst_start === 1'b0);
      force dut.late_start = 1'b0;
    end

  // divider phase against the machine clock, measured at every machine edge
  longint last_sclk_rise;
  longint offset_ps;
  int     wrong_phase_seen;

  always @(posedge sclk) last_sclk_rise = $time;

  always @(posedge clk_machine) begin
    #1;
    offset_ps = $time - 1 - last_sclk_rise;
    if (dut.state == dut.CHECK && offset_ps != 0) wrong_phase_seen++;
  end

  int errors;

  initial begin
    errors = 0;
    wrong_phase_seen = 0;
    last_sclk_rise = 0;
    #(100_000);
    reset_n = 1'b1;

    fork
      wait (ready === 1'b1);
      #(TIMEOUT_PS);
    join_any
    disable fork;

    if (ready !== 1'b1) begin
      $display("ERROR: link clock not ready after %0d ps, %0d attempts", TIMEOUT_PS, attempts);
      errors++;
    end else begin
      $display("%0t: ready after %0d restarts, wrong phase seen in %0d checked machine cycles",
               $time, attempts, wrong_phase_seen);
      if (attempts == 0 || wrong_phase_seen == 0) begin
        $display("ERROR: the divider never started in the wrong phase, so the restart was not exercised");
        errors++;
      end

      // once ready, every machine edge must coincide with a divided clock edge
      repeat (200) begin
        @(posedge clk_machine);
        #1;
        if ($time - 1 != last_sclk_rise) begin
          $display("ERROR: %0t: divided clock rose %0d ps before the machine edge",
                   $time - 1, $time - 1 - last_sclk_rise);
          errors++;
        end
        if (ready !== 1'b1) begin
          $display("ERROR: %0t: ready dropped", $time);
          errors++;
        end
      end
    end

    if (errors != 0) $fatal(1, "FAIL: link clock start-up, %0d errors", errors);
    $display("PASS: link clock start-up");
    $finish;
  end

endmodule

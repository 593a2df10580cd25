// Setup and hold check of a group of pins at a clock input, simulation only
`timescale 1ps/1ps
module setup_hold_check #(
  parameter int     WIDTH    = 1,
  parameter longint SETUP_PS = 0,
  parameter longint HOLD_PS  = 0,
  parameter string  NAME     = "pins"
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  input  logic             report,
  output logic [WIDTH-1:0] sampled,
  output int               violations,
  output int               changes
);

  localparam longint NO_SLACK = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int SHOWN = 10;

  longint worst_setup = NO_SLACK, worst_hold = NO_SLACK;
  longint last_edge = -1;

  initial begin
    violations = 0;
    changes = 0;
  end

  function automatic string ns(longint picoseconds);
    return $sformatf("%0.3f", real'(picoseconds) / 1000.0);
  endfunction

  // change record
  // Every change is kept with the value it replaced until the window of the
  // edge after it has closed. An edge then takes the value from before it, so
  // a change in the same time step as the edge counts against hold, whichever
  // of the two the simulator runs first.
  longint           change_time [$];
  logic [WIDTH-1:0] change_from [$];
  logic [WIDTH-1:0] current = '0;

  // values set at time zero are the pins' initial state
  always @(value) begin
    if ($time > 0) begin
      change_time.push_back($time);
      change_from.push_back(current);
    end
    current = value;
  end

  // window of each rising edge
  always @(posedge clk) begin
    longint edge_time, at, setup, hold;
    bit     taken;

    edge_time = $time;
    #(HOLD_PS + 1);

    taken = 1'b0;
    foreach (change_time[i])
      if (!taken && change_time[i] >= edge_time) begin
        sampled = change_from[i];
        taken = 1'b1;
      end
    if (!taken) sampled = current;

    while (change_time.size() > 0 && change_time[0] < edge_time) begin
      at = change_time.pop_front();
      void'(change_from.pop_front());
      changes++;

      setup = edge_time - at - SETUP_PS;
      if (setup < worst_setup) worst_setup = setup;
      if (setup < 0) begin
        violations++;
        if (violations <= SHOWN)
          $display("TIMING ERROR: setup violation on %s: change at %s ns, %s ns before the clock edge at %s ns, %s ns required",
                   NAME, ns(at), ns(edge_time - at), ns(edge_time), ns(SETUP_PS));
      end

      if (last_edge >= 0) begin
        hold = at - last_edge - HOLD_PS;
        if (hold < worst_hold) worst_hold = hold;
        if (hold < 0) begin
          violations++;
          if (violations <= SHOWN)
            $display("TIMING ERROR: hold violation on %s: change at %s ns, %s ns after the clock edge at %s ns, %s ns required",
                     NAME, ns(at), ns(at - last_edge), ns(last_edge), ns(HOLD_PS));
        end
      end
    end
    last_edge = edge_time;
  end

  always @(posedge report)
    if (changes == 0)
      $display("timing: %s: no change seen, nothing checked", NAME);
    else
      $display("timing: %s: %0d changes, %0d violations, worst setup slack %s ns, worst hold slack %s ns",
               NAME, changes, violations, ns(worst_setup), worst_hold == NO_SLACK ? "none" : ns(worst_hold));

endmodule

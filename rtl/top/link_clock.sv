// Edge clock and divided link clock of one side, with the start sequence that
// puts the divider's rising edge on the machine clock's. After lock the edge
// clock is stopped, the divider reset released, and the edge clock started
// again on a machine clock edge. The phase is then checked over 16 machine
// cycles and the sequence repeats until it is right, so ready means that
// sclk rises together with clk_machine.
module link_clock (
  input  logic       clk_edge,
  input  logic       clk_machine,
  input  logic       clk_core,
  input  logic       rst_start,

  output logic       eclk,
  output logic       sclk,
  output logic       ready,
  output logic [3:0] attempts
);

  localparam int STOP_CYCLES   = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES  = 16;

  typedef enum logic [2:0] {STOPPED, RELEASED, SETTLE, CHECK, READY} state_t;

  state_t     state;
  logic [4:0] count;
  logic       stop_early, stop_late, late_start, divider_reset;
  logic       phase_good;

  // clock primitives
  ECLKSYNCB edge_gate (
    .ECLKI(clk_edge), .STOP(late_start ? stop_late : stop_early), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) divider (
    .CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  // The gate samples STOP on a falling edge of the edge clock, so a restart
  // from the rising machine edge and one from the falling machine edge are
  // three edge clock cycles apart and give opposite divider phases. Attempts
  // alternate between the two so that the sequence ends even when the gate
  // restarts the same way every time.
  always_ff @(negedge clk_machine or posedge rst_start)
    if (rst_start) stop_late <= 1'b1;
    else           stop_late <= stop_early;

  // start sequence
  always_ff @(posedge clk_machine or posedge rst_start)
    if (rst_start) begin
      state         <= STOPPED;
      count         <= '0;
      stop_early    <= 1'b1;
      late_start    <= 1'b0;
      divider_reset <= 1'b1;
      attempts      <= '0;
    end else begin
      count <= count + 5'd1;
      case (state)
        STOPPED:
          if (count == 5'(STOP_CYCLES - 1)) begin
            state         <= RELEASED;
            count         <= '0;
            divider_reset <= 1'b0;
          end
        RELEASED:
          if (count == 5'(STOP_CYCLES - 1)) begin
            state      <= SETTLE;
            count      <= '0;
            stop_early <= 1'b0;
          end
        SETTLE:
          if (count == 5'(SETTLE_CYCLES - 1)) begin
            state <= CHECK;
            count <= '0;
          end
        CHECK:
          if (!phase_good) begin
            state         <= STOPPED;
            count         <= '0;
            stop_early    <= 1'b1;
            divider_reset <= 1'b1;
            late_start    <= !late_start;
            if (attempts != '1) attempts <= attempts + 4'd1;
          end else if (count == 5'(CHECK_CYCLES - 1)) begin
            state <= READY;
          end
        default: count <= count;
      endcase
    end

  assign ready = state == READY;

  // Phase detector. A toggle on the divided clock is sampled on both falling
  // core edges, 6.25 ns and 18.75 ns into each machine cycle. In the right
  // phase it flips twice between them and once across the machine edge, in
  // the wrong phase the other way round, and a stopped divider never flips.
  logic       link_toggle;
  logic [2:0] toggle_samples;

  always_ff @(posedge sclk or posedge divider_reset)
    if (divider_reset) link_toggle <= 1'b0;
    else               link_toggle <= !link_toggle;

  always_ff @(negedge clk_core)
    toggle_samples <= {toggle_samples[1:0], link_toggle};

  always_ff @(posedge clk_machine)
    phase_good <= toggle_samples[0] == toggle_samples[1] && toggle_samples[1] != toggle_samples[2];

endmodule

// Event counters of a register block: 32 bits, wrapping, cleared by a write.
// The counts sit in distributed RAM. Increments gather in a small pending
// count per counter, and a two-stage scan adds one counter's pending count to
// its RAM word every cycle: the first stage picks the counter and takes its
// pending count, the second reads, adds and writes back. An access takes the
// scan's place for one cycle and gets the sum of that cycle one cycle later
// (value_valid), so every bit of the value is from one cycle. A clear keeps
// the increment of its own cycle, so a counter cleared while it counts reads
// that increment afterwards. The counts keep their values through a reset of
// the domain and start from zero at configuration.
module reg_counters #(
  parameter int COUNTERS        = 1,
  parameter int INCREMENT_WIDTH = 1,
  parameter int PENDING_WIDTH   = 2,
  localparam int INDEX_WIDTH    = (COUNTERS > 1) ? $clog2(COUNTERS) : 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [INCREMENT_WIDTH-1:0] increment [COUNTERS],
  input  logic                       select,
  input  logic [INDEX_WIDTH-1:0]     index,
  input  logic                       clear,
  output logic [31:0]                value,
  output logic                       value_valid
);

  localparam logic [PENDING_WIDTH-1:0] PENDING_FULL = '1;

  logic [31:0] store [COUNTERS];

  initial
    for (int c = 0; c < COUNTERS; c++) store[c] = '0;

  // stage 1: pick the counter
  logic                     taken, pick_access;
  logic [INDEX_WIDTH-1:0]   scan, pick;
  logic [PENDING_WIDTH-1:0] pending [COUNTERS];

  assign pick_access = select && !taken;
  assign pick        = pick_access ? index : scan;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan  <= '0;
      taken <= 1'b0;
    end else begin
      taken <= select;
      if (!pick_access) scan <= (scan == INDEX_WIDTH'(COUNTERS - 1)) ? '0 : scan + 1'b1;
    end

  // stage 2: add and write back
  logic [INDEX_WIDTH-1:0]   address;
  logic [PENDING_WIDTH-1:0] carried;
  logic                     wipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      address     <= '0;
      carried     <= '0;
      wipe        <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      address     <= pick;
      carried     <= (pick_access && clear) ? '0 : pending[pick];
      wipe        <= pick_access && clear;
      value_valid <= pick_access;
    end

  // A clear writes the sum of nothing, which keeps the mux off the adder's output.
  assign value = (wipe ? '0 : store[address]) + 32'(carried);

  always_ff @(posedge clk)
    store[address] <= value;

  // A pending count stops at its maximum; the scan must come round before then.
  for (genvar c = 0; c < COUNTERS; c++) begin : gather
    logic [PENDING_WIDTH:0] sum;

    assign sum = {1'b0, pending[c]} + (PENDING_WIDTH + 1)'(increment[c]);

    always_ff @(posedge clk or posedge rst)
      if (rst)
        pending[c] <= '0;
      else if (pick == INDEX_WIDTH'(c))
        pending[c] <= PENDING_WIDTH'(increment[c]);
      else
        pending[c] <= sum[PENDING_WIDTH] ? PENDING_FULL : sum[PENDING_WIDTH-1:0];
  end

endmodule

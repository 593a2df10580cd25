// Event counters of a register block: 32 bits, wrapping, cleared by a write.
// The counts sit in distributed RAM. Increments gather in a small pending
// count per counter, and a scan adds one counter's pending count to its RAM
// word every cycle. An access stops the scan for its cycle and sees the RAM
// word plus the pending count, so every bit of the value is from that cycle.
// A clear keeps the increment of its own cycle, so a counter cleared while it
// counts reads that increment afterwards. The counts keep their values through
// a reset of the domain and start from zero at configuration.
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
  output logic [31:0]                value
);

  localparam logic [PENDING_WIDTH-1:0] PENDING_FULL = '1;

  logic [31:0] store [COUNTERS];

  initial
    for (int c = 0; c < COUNTERS; c++) store[c] = '0;

  logic [INDEX_WIDTH-1:0]   scan, address;
  logic [31:0]              stored;
  logic [PENDING_WIDTH-1:0] pending [COUNTERS];
  logic                     wipe;

  assign wipe    = select && clear;
  assign address = select ? index : scan;
  assign stored  = store[address];
  assign value   = stored + 32'(pending[address]);

  always_ff @(posedge clk)
    if (!select || wipe) store[address] <= wipe ? '0 : value;

  always_ff @(posedge clk or posedge rst)
    if (rst) scan <= '0;
    else if (!select) scan <= (scan == INDEX_WIDTH'(COUNTERS - 1)) ? '0 : scan + 1'b1;

  // A pending count stops at its maximum; the scan must come round before then.
  for (genvar c = 0; c < COUNTERS; c++) begin : gather
    logic [PENDING_WIDTH:0] sum;

    assign sum = {1'b0, pending[c]} + (PENDING_WIDTH + 1)'(increment[c]);

    always_ff @(posedge clk or posedge rst)
      if (rst)
        pending[c] <= '0;
      else if (address == INDEX_WIDTH'(c) && (!select || wipe))
        pending[c] <= PENDING_WIDTH'(increment[c]);
      else
        pending[c] <= sum[PENDING_WIDTH] ? PENDING_FULL : sum[PENDING_WIDTH-1:0];
  end

endmodule

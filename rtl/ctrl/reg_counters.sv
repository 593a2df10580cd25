// Event counters of a register block: 32 bits, wrapping, cleared by a write.
// The counts sit in distributed RAM. Increments gather in a small pending
// count per counter, and a scan takes one counter's pending count every cycle
// and adds it to the counter's RAM word. An access takes the scan's place for
// one cycle, so every bit of the value it reads is from that cycle, and a
// clear keeps the increment of its own cycle, so a counter cleared while it
// counts reads that increment afterwards. The counts, the pending counts and
// the scan keep running through a reset of the domain, so an increment that
// comes just before or during the reset is still added, and all start from
// zero at configuration.
//
// The direct form picks the counter from select and index in the same cycle
// and gives the value one cycle later. The pipelined form is for blocks with
// many counters on a fast clock: the pick is a registered one-hot take, the
// pending counts are gathered in groups of eight, and the RAM is read, added
// and written in later stages. The access takes its counter two cycles after
// select rises and its value is valid three cycles later, and nothing wide
// sits between the access and a register.
module reg_counters #(
  parameter int COUNTERS        = 1,
  parameter int INCREMENT_WIDTH = 1,
  parameter int PENDING_WIDTH   = 2,
  parameter bit PIPELINED       = 1'b0,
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

  logic [PENDING_WIDTH-1:0] pending [COUNTERS];
  logic [COUNTERS-1:0]      take;
  logic                     pick_access;

  // stage after the take
  logic fold_access, wipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fold_access <= 1'b0;
      wipe        <= 1'b0;
    end else begin
      fold_access <= pick_access;
      wipe        <= pick_access && clear;
    end

  if (!PIPELINED) begin : direct
    // stage 1: pick the counter
    logic                   taken;
    logic [INDEX_WIDTH-1:0] scan = '0, pick;

    assign pick_access = select && !taken;
    assign pick        = pick_access ? index : scan;

    for (genvar c = 0; c < COUNTERS; c++) begin : decode
      assign take[c] = pick == INDEX_WIDTH'(c);
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) taken <= 1'b0;
      else     taken <= select;

    always_ff @(posedge clk)
      if (!pick_access) scan <= (scan == INDEX_WIDTH'(COUNTERS - 1)) ? '0 : scan + 1'b1;

    // stage 2: add and write back
    logic [INDEX_WIDTH-1:0]   address = '0;
    logic [PENDING_WIDTH-1:0] carried = '0;

    always_ff @(posedge clk) begin
      address <= pick;
      carried <= (pick_access && clear) ? '0 : pending[pick];
    end

    assign value_valid = fold_access;

    // A clear writes the sum of nothing, which keeps the mux off the adder's output.
    assign value = (wipe ? '0 : store[address]) + 32'(carried);

    always_ff @(posedge clk)
      store[address] <= value;

  end else begin : pipelined
    localparam int GROUP  = 8;
    localparam int GROUPS = (COUNTERS + GROUP - 1) / GROUP;

    if (COUNTERS < 2) begin : too_few
      $error("reg_counters: the pipelined form needs two counters or more");
    end

    // access start and decoded index
    logic                selected, start;
    logic [COUNTERS-1:0] hit;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        selected <= 1'b0;
        start    <= 1'b0;
      end else begin
        selected <= select;
        start    <= select && !selected;
      end

    always_ff @(posedge clk)
      for (int c = 0; c < COUNTERS; c++) hit[c] <= index == INDEX_WIDTH'(c);

    // Take: the access's counter for one cycle, otherwise the scan's. The scan
    // holds for the access's cycle, so every counter still comes round once
    // per pass.
    logic [COUNTERS-1:0]    ring;
    logic [INDEX_WIDTH-1:0] scan, take_index;

    always_ff @(posedge clk) begin
      take       <= start ? hit : ring;
      take_index <= start ? index : scan;
      if (!start) begin
        ring <= {ring[COUNTERS-2:0], ring[COUNTERS-1]};
        scan <= (scan == INDEX_WIDTH'(COUNTERS - 1)) ? '0 : scan + 1'b1;
      end
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) pick_access <= 1'b0;
      else     pick_access <= start;

    // gather: each group keeps the pending count of its taken counter, or zero
    logic [PENDING_WIDTH-1:0] group [GROUPS];
    logic [INDEX_WIDTH-1:0]   gather_index;
    logic                     same;

    for (genvar g = 0; g < GROUPS; g++) begin : part
      logic [PENDING_WIDTH-1:0] held;

      always_comb begin
        held = '0;
        for (int c = g * GROUP; c < (g + 1) * GROUP && c < COUNTERS; c++)
          held |= take[c] ? pending[c] : '0;
      end

      always_ff @(posedge clk)
        group[g] <= held;
    end

    // read: the RAM word, or the sum being written when the same counter was
    // taken in the cycle before, because the RAM holds it only after this edge
    logic [PENDING_WIDTH-1:0] gathered, carried;
    logic [INDEX_WIDTH-1:0]   address;
    logic [31:0]              word, sum;
    logic                     word_access;

    always_comb begin
      gathered = '0;
      for (int g = 0; g < GROUPS; g++) gathered |= group[g];
    end

    always_ff @(posedge clk) begin
      gather_index <= take_index;
      same         <= take_index == gather_index;
      address      <= gather_index;
      carried      <= wipe ? '0 : gathered;
      word         <= wipe ? '0 : same ? sum : store[gather_index];
    end

    // add and write back
    assign sum = word + 32'(carried);

    // configuration values of the stages that run without reset
    initial begin
      ring         = COUNTERS'(1);
      scan         = '0;
      take         = '0;
      take_index   = '0;
      gather_index = '0;
      same         = 1'b0;
      address      = '0;
      carried      = '0;
      word         = '0;
      for (int g = 0; g < GROUPS; g++) group[g] = '0;
    end

    always_ff @(posedge clk)
      store[address] <= sum;

    // The value leaves from a register, so that the adder sees no load
    // outside the block.
    always_ff @(posedge clk)
      if (word_access) value <= sum;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        word_access <= 1'b0;
        value_valid <= 1'b0;
      end else begin
        word_access <= fold_access;
        value_valid <= word_access;
      end
  end

  // A pending count stops at its maximum; the scan must come round before then.
  for (genvar c = 0; c < COUNTERS; c++) begin : gather
    logic [PENDING_WIDTH:0] sum;

    assign sum = {1'b0, pending[c]} + (PENDING_WIDTH + 1)'(increment[c]);

    initial pending[c] = '0;

    always_ff @(posedge clk)
      if (take[c])
        pending[c] <= PENDING_WIDTH'(increment[c]);
      else
        pending[c] <= sum[PENDING_WIDTH] ? PENDING_FULL : sum[PENDING_WIDTH-1:0];
  end

endmodule

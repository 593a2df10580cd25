// Seed store: keeps the first 64 seeds of an event in queue order and reports them to the
// merger. Events alternate between two halves, and a close hands the filled half to the merger,
// which reads it through two ports while the other half fills. The bucket and the rank within
// the bucket of every stored seed, and the per-bucket counts, are held in registers beside it,
// so the merger can find the seed of a given bucket and rank by a compare.
module engine_seed_store import seeder_pkg::*; #(parameter int VARIANT = 0) (
  input  logic               clk,
  input  logic               rst,
  input  logic               open,
  input  logic               close,
  input  logic [line_units(VARIANT)-1:0] seed_valid,
  input  engine_seed_t       seed [line_units(VARIANT)],

  output logic               result_valid,
  output logic [6:0]         result_count,
  output logic               result_half,
  output logic [3:0]         result_bucket [STORE_MAX],
  output logic [6:0]         result_rank [STORE_MAX],
  output logic [6:0]         result_bucket_count [BUCKETS],
  output logic [7:0]         result_overflow,
  output logic               result_next,
  output logic [6:0]         result_next_bucket_count [BUCKETS],

  input  logic [6:0]         seed_addr [2],
  output engine_seed_t       seed_data [2]
);

  localparam int L    = line_units(VARIANT);
  localparam int ROWS = STORE_MAX / L;
  localparam int RW   = $clog2(ROWS);

  // what the merger needs of a seed: six hit IDs and the seed word below them
  typedef logic [71:0] entry_t;

  // fill state
  logic       fill_half;
  logic [6:0] fill_count;
  logic [7:0] fill_overflow;
  logic [STORE_MAX-1:0][3:0] fill_bucket;
  logic [STORE_MAX-1:0][6:0] fill_rank;
  logic [6:0] fill_bucket_count [BUCKETS];

  // Each unit's seed takes the next index after the valid units below it. Seeds of one cycle
  // have consecutive indices, so bank (index mod L) takes at most one write per cycle, and
  // each bank has a copy per read port. The merger never reads the half that fills, which lets
  // the RAM ignore a read and a write of the same row.
  // The bank of a unit's seed needs only the low bits of the first free index and the valid
  // units below it, and its row is the first free row or the next, so no adder lies between
  // the count and the RAM.
  localparam int LW = $clog2(L);

  logic [6:0]   base;
  logic [LW-1:0] base_bank;
  logic [RW-1:0] base_row;
  logic [L-1:0] unit_kept;
  logic [LW:0]  unit_rank [L];
  logic [L:0]   room, room_held;

  assign base      = open ? 7'd0 : fill_count;
  assign base_bank = LW'(base);
  assign base_row  = RW'(base[5:0] / L);

  always_comb begin
    for (int k = 0; k <= L; k++) room[k] = open || room_held[k];
    for (int u = 0; u < L; u++) begin
      int below;
      below = 0;
      for (int v = 0; v < u; v++) below += int'(seed_valid[v]);
      unit_rank[u] = (LW + 1)'(below);
      unit_kept[u] = seed_valid[u] && room[below + 1];
    end
  end

  // Rank of a seed in its bucket: the bucket's count so far and the earlier seeds of this
  // cycle with the same bucket. The per-bucket counts are cleared at the close as well as at
  // the open, so the rank needs no open term: every open follows a close or the reset.
  logic [5:0] unit_bucket_rank [L];

  always_comb
    for (int u = 0; u < L; u++) begin
      logic [5:0] same;
      same = '0;
      for (int v = 0; v < u; v++) same += 6'(unit_kept[v] && seed[v].bucket == seed[u].bucket);
      unit_bucket_rank[u] = 6'(fill_bucket_count[seed[u].bucket]) + same;
    end

  logic          write_on     [L];
  logic [RW:0]   write_row    [L];
  entry_t        write_data   [L];
  logic [3:0]    write_bucket [L];
  logic [5:0]    write_rank   [L];

  always_comb
    for (int b = 0; b < L; b++) begin
      write_on[b]     = 1'b0;
      write_row[b]    = {fill_half, (b < int'(base_bank)) ? base_row + RW'(1) : base_row};
      write_data[b]   = '0;
      write_bucket[b] = '0;
      write_rank[b]   = '0;
      for (int u = 0; u < L; u++)
        if (unit_kept[u] && LW'(int'(base_bank) + int'(unit_rank[u])) == LW'(b)) begin
          write_on[b]     = 1'b1;
          write_data[b]   |= {seed[u].ids, seed[u].word[23:0]};
          write_bucket[b] |= seed[u].bucket;
          write_rank[b]   |= unit_bucket_rank[u];
        end
    end

  // counts after this cycle's seeds
  logic [6:0] next_count;
  logic [7:0] next_overflow;
  logic [6:0] next_bucket_count [BUCKETS];

  always_comb begin
    int kept, dropped;
    kept = 0;
    dropped = 0;
    for (int u = 0; u < L; u++) begin
      kept    += int'(unit_kept[u]);
      dropped += int'(seed_valid[u] && !unit_kept[u]);
    end
    next_count    = base + 7'(kept);
    next_overflow = open ? 8'(dropped) : (int'(fill_overflow) + dropped > 255) ? 8'd255 : fill_overflow + 8'(dropped);
    for (int b = 0; b < BUCKETS; b++) begin
      int add;
      add = 0;
      for (int u = 0; u < L; u++) add += int'(unit_kept[u] && seed[u].bucket == 4'(b));
      next_bucket_count[b] = (open ? 7'd0 : fill_bucket_count[b]) + 7'(add);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half     <= 1'b0;
      fill_count    <= '0;
      room_held     <= '1;
      fill_overflow <= '0;
      for (int b = 0; b < BUCKETS; b++) fill_bucket_count[b] <= '0;
    end else begin
      if (close) fill_half <= !fill_half;
      fill_count    <= next_count;
      for (int k = 0; k <= L; k++) room_held[k] <= next_count <= 7'(STORE_MAX - k);
      fill_overflow <= next_overflow;
      for (int b = 0; b < BUCKETS; b++) fill_bucket_count[b] <= close ? 7'd0 : next_bucket_count[b];
    end
    for (int b = 0; b < L; b++)
      if (write_on[b]) fill_bucket[L * int'(write_row[b][RW-1:0]) + b] <= write_bucket[b];

    // An open marks every position empty (rank 64), so a position the event does not fill
    // never matches a rank the merger looks for.
    for (int i = 0; i < STORE_MAX; i++)
      if (open) fill_rank[i][6] <= 1'b1;
    for (int b = 0; b < L; b++)
      if (write_on[b]) fill_rank[L * int'(write_row[b][RW-1:0]) + b] <= {1'b0, write_rank[b]};
  end

  // Result. The close comes after the event's last seed, so the fill state is complete. The
  // per-bucket counts are also shown in the close cycle, a cycle ahead of the result, for the
  // merger's two-cycle load.
  assign result_next              = close;
  assign result_next_bucket_count = fill_bucket_count;

  always_ff @(posedge clk) begin
    if (rst) result_valid <= 1'b0;
    else     result_valid <= close;
    if (close) begin
      result_count        <= fill_count;
      result_overflow     <= fill_overflow;
      result_half         <= fill_half;
      result_bucket_count <= fill_bucket_count;
      for (int i = 0; i < STORE_MAX; i++) begin
        result_bucket[i] <= fill_bucket[i];
        result_rank[i]   <= fill_rank[i];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && close && seed_valid != '0)
      $error("engine_seed_store: a seed arrives with the close");
`endif

  // In A every copy reads its row and the registered bank of the address picks the word,
  // because resetting the other bank's output put the reset at the end of the worst path of the
  // stores placed with the merger. In B the copies whose bank does not hold the address read
  // zero through the output reset and the banks are merged by an OR, because a four-way
  // multiplexer costs about 290 LUT4 more.
  localparam bit PICK = L == 2;

  entry_t        read_word [L][2];
  logic [LW-1:0] read_bank [2];

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) read_bank[p] <= LW'(seed_addr[p][5:0]);

  for (genvar b = 0; b < L; b++) begin : bank
    for (genvar p = 0; p < 2; p++) begin : copy
      (* ram_style = "block", no_rw_check *) entry_t memory [2 * ROWS];
      logic [RW:0] read_row;
      logic        reading;
      entry_t      word;

      assign read_row = {seed_addr[p][6], RW'(seed_addr[p][5:0] / L)};
      assign reading  = PICK || int'(seed_addr[p][5:0]) % L == b;

      always_ff @(posedge clk) begin
        if (write_on[b]) memory[write_row[b]] <= write_data[b];
        if (reading) word <= memory[read_row];
        else         word <= '0;
      end

      assign read_word[b][p] = word;
    end
  end

  // the bucket is the quality halved, which min(15, cost >> 3) and min(31, cost >> 2) agree on
  always_comb
    for (int p = 0; p < 2; p++) begin
      entry_t word;
      word = '0;
      if (PICK) word = read_word[read_bank[p]][p];
      else for (int b = 0; b < L; b++) word |= read_word[b][p];
      seed_data[p].ids    = word[71:24];
      seed_data[p].word   = {word[31:24], word[39:32], word[47:40], word[23:0]};
      seed_data[p].bucket = word[4:1];
    end

endmodule

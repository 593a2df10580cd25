// Duplicate resolver and ranker of one engine.
// Arriving seeds are merged into a list of the first 16 in (bucket, queue index) order, so
// the list is complete one cycle after the last seed and later seeds only count as overflow.
// The pass then examines the list STEP seeds per cycle. A seed is accepted when none of its
// axial hits and at most one of its stereo hits is used by a seed accepted before it, and a
// used stereo hit is then replaced by the absent ID 255.
module engine_rank import seeder_pkg::*; #(
  parameter int VARIANT = 0,
  parameter int ENGINE  = 0,
  parameter int L       = line_units(VARIANT),
  parameter int STEP    = 4
) (
  input  logic           clk,
  input  logic           rst,

  input  logic [L-1:0]   seed_valid,
  input  logic [5:0]     seed_index [L],
  input  logic [3:0]     seed_bucket [L],
  input  hit_id_t        seed_ids [L][6],
  input  logic [21:0]    seed_fields [L],

  input  logic           go,
  output logic           load,
  output logic           done,
  output logic [4:0]     accepted_count,
  output engine_seed_t   accepted_seed [RANK_MAX],
  output logic [7:0]     rank_overflow
);

  localparam int GROUPS     = RANK_MAX / STEP;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int SHIFT_BITS = $clog2(L + 1);
  // accepted seeds that a group is checked against, the last group ahead aside
  localparam int TAKEN_CHECKED = (GROUPS > 2) ? STEP * (GROUPS - 2) : 1;

  typedef struct packed {
    logic [3:0]    bucket;
    logic [5:0]    index;
    hit_id_t [5:0] ids;
    logic [21:0]   fields;
  } seed_t;

  // Hits are compared by position, because a hit ID belongs to one layer
  function automatic logic [5:0] shared(hit_id_t [5:0] a, hit_id_t [5:0] b);
    logic [5:0] s;
    for (int k = 0; k < 6; k++)
      s[k] = a[k] == b[k];
    return s;
  endfunction

  function automatic logic acceptable(logic [5:0] used);
    return used[2:0] == 3'b000 && (used[5:3] & (used[5:3] - 3'd1)) == 3'b000;
  endfunction

  // ---------------------------------------------------------------------------
  // list of the first RANK_MAX seeds

  logic             list_valid [RANK_MAX];
  seed_t            list [RANK_MAX];
  logic [6:0]       seed_count;

  seed_t            arriving [L];
  logic [RANK_MAX-1:0] ahead [L];        // stored seeds ahead of an arriving one
  logic [4:0]       position [L];
  logic [SHIFT_BITS-1:0] shift [RANK_MAX];   // arriving seeds ahead of a stored one
  logic             next_valid [RANK_MAX];
  seed_t            next_seed [RANK_MAX];

  // Every arriving seed finds its place from the stored seeds and the other arrivals ahead of
  // it, every stored seed moves down by the arrivals ahead of it, and what passes the last
  // place is dropped. Keys are unique, because the queue index is.
  always_comb begin
    for (int n = 0; n < L; n++) begin
      logic [4:0] arrivals_ahead;
      arriving[n].bucket = seed_bucket[n];
      arriving[n].index  = seed_index[n];
      for (int k = 0; k < 6; k++)
        arriving[n].ids[k] = seed_ids[n][k];
      arriving[n].fields = seed_fields[n];
      for (int p = 0; p < RANK_MAX; p++)
        ahead[n][p] = list_valid[p] && {list[p].bucket, list[p].index} < {seed_bucket[n], seed_index[n]};
      arrivals_ahead = '0;
      for (int m = 0; m < L; m++)
        if (m != n && seed_valid[m] && {seed_bucket[m], seed_index[m]} < {seed_bucket[n], seed_index[n]})
          arrivals_ahead = arrivals_ahead + 5'd1;
      position[n] = 5'(ones(128'(ahead[n]))) + arrivals_ahead;
    end

    for (int p = 0; p < RANK_MAX; p++) begin
      shift[p] = '0;
      for (int n = 0; n < L; n++)
        shift[p] = shift[p] + SHIFT_BITS'(seed_valid[n] && !ahead[n][p]);
    end

    for (int q = 0; q < RANK_MAX; q++) begin
      next_valid[q] = 1'b0;
      next_seed[q]  = '0;
      for (int s = 0; s <= L; s++)
        if (q - s >= 0)
          if (list_valid[q - s] && shift[q - s] == SHIFT_BITS'(s)) begin
            next_valid[q] = 1'b1;
            next_seed[q]  = next_seed[q] | list[q - s];
          end
      for (int n = 0; n < L; n++)
        if (seed_valid[n] && position[n] == 5'(q)) begin
          next_valid[q] = 1'b1;
          next_seed[q]  = next_seed[q] | arriving[n];
        end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      seed_count <= '0;
      for (int q = 0; q < RANK_MAX; q++)
        list_valid[q] <= 1'b0;
    end else if (seed_valid != '0) begin
      logic [6:0] arrivals;
      arrivals = '0;
      for (int n = 0; n < L; n++)
        arrivals = arrivals + 7'(seed_valid[n]);
      seed_count <= seed_count + arrivals;
      list_valid <= next_valid;
    end
    if (seed_valid != '0)
      list <= next_seed;
  end

  // ---------------------------------------------------------------------------
  // pass, one group of STEP list places per cycle from go on

  logic                  passing;
  logic [GROUP_BITS-1:0] group_next;
  logic                  active;
  logic [GROUP_BITS-1:0] group;

  assign active = go || passing;
  assign group  = go ? '0 : group_next;
  assign load   = active && group == GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      passing <= 1'b0;
      done    <= 1'b0;
    end else begin
      passing <= active && !load;
      done    <= load;
    end
    group_next <= group + GROUP_BITS'(1);
  end

  // The group after the current one is read from the list a cycle early and its conflicts
  // with the current group, within itself and with the seeds accepted before the current
  // group are registered. Group 0 has nothing ahead of it and compares within itself directly.
  seed_t       member [STEP];
  logic        member_valid [STEP];
  seed_t       look [STEP];
  logic        look_valid [STEP];
  seed_t       look_seed [STEP];
  logic        look_seed_valid [STEP];
  logic [5:0]  within_next [STEP][STEP];
  logic [5:0]  within_group [STEP][STEP];
  logic [5:0]  ahead_group [STEP][STEP];
  logic [5:0]  taken_conflict [STEP];
  logic [STEP-1:0] accept;

  // accepted seeds so far, their hits with the removed stereo hits marked absent
  logic [4:0]   taken_count;
  logic [3:0]   taken_bucket [RANK_MAX];
  hit_id_t [5:0] taken_ids [RANK_MAX];
  logic [21:0]  taken_fields [RANK_MAX];

  always_comb begin
    for (int i = 0; i < STEP; i++) begin
      member[i]       = (group == '0) ? list[i] : look_seed[i];
      member_valid[i] = (group == '0) ? list_valid[i] : look_seed_valid[i];
      look[i]         = '0;
      look_valid[i]   = 1'b0;
      for (int g = 0; g < GROUPS - 1; g++)
        if (group == GROUP_BITS'(g)) begin
          look[i]       = list[STEP * (g + 1) + i];
          look_valid[i] = list_valid[STEP * (g + 1) + i];
        end
    end
    for (int i = 0; i < STEP; i++)
      for (int j = 0; j < STEP; j++)
        within_next[i][j] = (j < i) ? shared(list[j].ids, list[i].ids) : 6'd0;
  end

  always_ff @(posedge clk) begin
    look_seed       <= look;
    look_seed_valid <= look_valid;
    for (int i = 0; i < STEP; i++)
      for (int j = 0; j < STEP; j++)
        within_group[i][j] <= (j < i) ? shared(look[j].ids, look[i].ids) : 6'd0;
  end

  // The group being decided joins the next group's conflicts at the register, so that its
  // acceptance chain ends there and does not run on into the next cycle's.
  logic [5:0] earlier_conflict [STEP];

  always_comb
    for (int i = 0; i < STEP; i++) begin
      earlier_conflict[i] = '0;
      for (int t = 0; t < TAKEN_CHECKED; t++)
        if (5'(t) < taken_count)
          earlier_conflict[i] = earlier_conflict[i] | shared(taken_ids[t], look[i].ids);
      for (int j = 0; j < STEP; j++)
        ahead_group[i][j] = shared(member[j].ids, look[i].ids);
    end

  always_ff @(posedge clk)
    for (int i = 0; i < STEP; i++) begin
      logic [5:0] used;
      used = earlier_conflict[i];
      for (int j = 0; j < STEP; j++)
        if (accept[j])
          used = used | ahead_group[i][j];
      taken_conflict[i] <= used;
    end

  // Acceptance within the group. Every member's answer is formed for each set of accepted
  // members ahead of it and then picked by their answers, so the chain through the group is
  // one multiplexer per member. Accepted seeds land in consecutive places, so a place takes
  // the accepted member of its rank, and the rank of a place mod STEP picks its bank.
  localparam int SETS = 1 << STEP;

  logic [5:0]      base_hits [STEP];
  logic [SETS-1:0] answer [STEP];
  logic [5:0]      used_hits [STEP];
  logic [4:0]      accepted_number;
  logic [3:0]      bank_bucket [STEP];
  hit_id_t [5:0]   bank_ids [STEP];
  logic [21:0]     bank_fields [STEP];

  // rank among the group's accepted seeds that lands in each bank
  logic [4:0] bank_rank [STEP];

  always_comb
    for (int b = 0; b < STEP; b++)
      bank_rank[b] = 5'((b + STEP - int'(taken_count) % STEP) % STEP);

  always_comb begin
    logic [STEP-1:0] accepted_set;
    for (int i = 0; i < STEP; i++) begin
      base_hits[i] = (group != '0) ? taken_conflict[i] : 6'd0;
      for (int set = 0; set < SETS; set++) begin
        logic [5:0] used;
        used = base_hits[i];
        for (int j = 0; j < i; j++)
          if (set[j])
            used = used | ((group == '0) ? within_next[i][j] : within_group[i][j]);
        answer[i][set] = (set >> i) == 0 && active && member_valid[i] && acceptable(used);
      end
    end

    accepted_set = '0;
    for (int i = 0; i < STEP; i++) begin
      accept[i]       = answer[i][accepted_set];
      accepted_set[i] = accept[i];
      used_hits[i]    = base_hits[i];
      for (int j = 0; j < i; j++)
        if (accepted_set[j])
          used_hits[i] = used_hits[i] | ((group == '0) ? within_next[i][j] : within_group[i][j]);
    end
    accepted_number = 5'(ones(128'(accepted_set)));

    for (int b = 0; b < STEP; b++) begin
      bank_bucket[b] = '0;
      bank_ids[b]    = '0;
      bank_fields[b] = '0;
    end
    for (int i = 0; i < STEP; i++) begin
      logic [4:0] rank;
      rank = 5'(ones(128'(accepted_set & STEP'((1 << i) - 1))));
      for (int b = 0; b < STEP; b++)
        if (accept[i] && rank == bank_rank[b]) begin
          bank_bucket[b] = bank_bucket[b] | member[i].bucket;
          for (int k = 0; k < 6; k++)
            bank_ids[b][k] = bank_ids[b][k] | (used_hits[i][k] ? 8'd255 : member[i].ids[k]);
          bank_fields[b] = bank_fields[b] | member[i].fields;
        end
    end
  end

  // places from the accepted count on, prepared from the registered count
  logic [RANK_MAX-1:0] place_write;
  logic [RANK_MAX-1:0] place_kept;

  always_comb
    for (int p = 0; p < RANK_MAX; p++) begin
      logic [5:0] offset;
      offset = 6'(p) - 6'(taken_count);
      place_kept[p]  = 5'(p) < taken_count;
      place_write[p] = !offset[5] && offset < 6'(accepted_number);
    end

  always_ff @(posedge clk) begin
    if (rst || load)
      taken_count <= '0;
    else if (active)
      taken_count <= taken_count + 5'(accepted_number);
    for (int p = 0; p < RANK_MAX; p++)
      if (place_write[p]) begin
        taken_bucket[p] <= bank_bucket[p % STEP];
        taken_ids[p]    <= bank_ids[p % STEP];
        taken_fields[p] <= bank_fields[p % STEP];
      end
  end

  // results, held until the next event's; the last group goes straight in
  assign rank_overflow = (seed_count > 7'(RANK_MAX)) ? 8'(seed_count - 7'(RANK_MAX)) : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_count <= '0;
      for (int p = 0; p < RANK_MAX; p++)
        accepted_seed[p] <= '0;
    end else if (load) begin
      accepted_count <= taken_count + 5'(accepted_number);
      for (int p = 0; p < RANK_MAX; p++) begin
        engine_seed_t s;
        logic [3:0]    bucket;
        hit_id_t [5:0] ids;
        logic [21:0]   fields;
        bucket = place_write[p] ? bank_bucket[p % STEP] : taken_bucket[p];
        ids    = place_write[p] ? bank_ids[p % STEP] : taken_ids[p];
        fields = place_write[p] ? bank_fields[p % STEP] : taken_fields[p];
        s = '0;
        if (place_kept[p] || place_write[p]) begin
          s.bucket = bucket;
          s.ids    = ids;
          s.word   = {ids[0], ids[1], ids[2], fields[21:5], 2'(ENGINE), fields[4:0]};
        end
        accepted_seed[p] <= s;
      end
    end
  end

endmodule

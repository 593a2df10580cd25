// Seed merger: takes the engines' accepted seeds in bucket, engine and
// acceptance order, two per cycle, and keeps each seed whose axial hits are
// all free and at most one of whose stereo hits is taken by a seed already
// kept. The engines hand their seeds over sorted by bucket, so the order stage
// only compares the heads of the four lists. A pair takes four stages: order
// (with the heads fetched), select, look the hit IDs up, and keep or drop.
// The result goes into one of two register banks, so the last record stays
// readable while the next event merges. Only the pairs that hold seeds are
// run, at most pair_limit of them, and the result is shown at publish.
module seed_merger import seeder_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [4:0]   pair_limit,
  input  logic         publish,
  input  logic [4:0]   count [ENGINES],
  input  engine_seed_t seeds [ENGINES][RANK_MAX],

  output logic [5:0]   accepted,
  output logic [7:0]   left_out,
  output seed_word_t   merged [SEEDS_MAX]
);

  localparam int PAIRS    = MERGE_MAX / 2;
  localparam int ID_SPACE = HITS_MAX;

  // bucket key of list position, invalid past the list's end
  function automatic logic [4:0] key_at(input int e, input logic [5:0] index);
    return {index >= 6'(count[e]), seeds[e][index[3:0]].bucket};
  endfunction

  // head data carried into the select stage: six hit IDs and the seed word below them
  typedef struct packed {
    hit_id_t [5:0] ids;
    logic [23:0]   tail;
  } head_t;

  function automatic head_t head_of(input engine_seed_t seed);
    return {seed.ids, seed.word[23:0]};
  endfunction

  // pairs to run: the seeds of all engines, two per pair, within the limit
  logic [6:0] total;
  logic [4:0] pairs_needed, last_pair, last_pair_held;

  always_comb begin
    total = '0;
    for (int e = 0; e < ENGINES; e++) total = total + 7'(count[e]);
    pairs_needed = (total >= 7'(MERGE_MAX)) ? 5'(PAIRS) : 5'((total + 7'd1) >> 1);
    if (pairs_needed > pair_limit) pairs_needed = pair_limit;
    last_pair = start ? ((pairs_needed == 0) ? 5'd0 : pairs_needed - 5'd1) : last_pair_held;
  end

  always_ff @(posedge clk)
    if (start) last_pair_held <= last_pair;

  // order stage
  logic             ordering, first;
  logic [4:0]       pair;
  logic [5:0]       head [ENGINES];
  logic [4:0]       key0_held [ENGINES], key1_held [ENGINES];
  logic [4:0]       key0 [ENGINES], key1 [ENGINES];
  logic [3:0]       take_first, take_second, take_next;
  logic             first_valid, second_valid;

  assign first    = start;
  assign ordering = start || pair != 5'd0;

  // Every pick moves its list's head, also past the list's end. The head has
  // room for the 32 picks of one event, so it cannot wrap back into the list.
  // The heads return to zero while no merge runs, which keeps the pair count
  // off their enables.
  always_comb begin
    logic ahead [ENGINES][ENGINES];
    logic next_ahead [ENGINES][ENGINES];
    logic [3:0] other [ENGINES];
    logic [3:0] self;

    for (int e = 0; e < ENGINES; e++) begin
      key0[e] = first ? key_at(e, 6'd0) : key0_held[e];
      key1[e] = first ? key_at(e, 6'd1) : key1_held[e];
    end

    // (key, engine) order between list heads, and from each list's second entry to the other heads
    for (int e = 0; e < ENGINES; e++)
      for (int f = 0; f < ENGINES; f++) begin
        ahead[e][f]      = (e < f) ? key0[e] <= key0[f] : key0[e] < key0[f];
        next_ahead[e][f] = (e < f) ? key1[e] <= key0[f] : key1[e] < key0[f];
      end

    // first pick, and the second pick for each possible first pick w
    for (int w = 0; w < ENGINES; w++) begin
      take_first[w] = 1'b1;
      self[w]       = 1'b1;
      for (int f = 0; f < ENGINES; f++)
        if (f != w) begin
          take_first[w] &= ahead[w][f];
          self[w]       &= next_ahead[w][f];
        end
      for (int f = 0; f < ENGINES; f++) begin
        other[w][f] = f != w && !next_ahead[w][f];
        for (int g = 0; g < ENGINES; g++)
          if (g != w && g != f) other[w][f] &= ahead[f][g];
      end
    end

    take_second = '0;
    for (int w = 0; w < ENGINES; w++) take_second |= take_first[w] ? other[w] : 4'd0;
    take_next = take_first & self;

    first_valid  = 1'b0;
    second_valid = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (take_first[e]  && !key0[e][4]) first_valid  = 1'b1;
      if (take_second[e] && !key0[e][4]) second_valid = 1'b1;
      if (take_next[e]   && !key1[e][4]) second_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
      for (int e = 0; e < ENGINES; e++) head[e] <= '0;
    end else if (ordering) begin
      pair <= (pair == last_pair) ? 5'd0 : pair + 5'd1;
      for (int e = 0; e < ENGINES; e++) begin
        logic [5:0] plus1, plus2;
        plus1 = head[e] + 6'd1;
        plus2 = head[e] + 6'd2;
        if (take_first[e] && (take_second[e] || take_next[e]))
          head[e] <= plus2;
        else if (take_first[e] || take_second[e])
          head[e] <= plus1;

        if (take_first[e] && (take_second[e] || take_next[e])) begin
          key0_held[e] <= key_at(e, plus2);
          key1_held[e] <= key_at(e, head[e] + 6'd3);
        end else if (take_first[e] || take_second[e]) begin
          key0_held[e] <= key1[e];
          key1_held[e] <= key_at(e, plus2);
        end else begin
          key0_held[e] <= key0[e];
          key1_held[e] <= key1[e];
        end
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) head[e] <= '0;
    end
  end

  // heads fetched alongside the order decision
  logic   select_valid, select_last;
  logic   select_first_valid, select_second_valid;
  logic [3:0] select_first, select_second, select_next;
  head_t  head0 [ENGINES], head1 [ENGINES];

  always_ff @(posedge clk) begin
    if (rst) select_valid <= 1'b0;
    else     select_valid <= ordering;
    select_last         <= pair == last_pair;
    select_first        <= take_first;
    select_second       <= take_second;
    select_next         <= take_next;
    select_first_valid  <= first_valid;
    select_second_valid <= second_valid;
    for (int e = 0; e < ENGINES; e++) begin
      head0[e] <= head_of(seeds[e][head[e][3:0]]);
      head1[e] <= head_of(seeds[e][4'(head[e] + 6'd1)]);
    end
  end

  // select stage: pick the pair
  head_t first_head, second_head;

  always_comb begin
    first_head  = '0;
    second_head = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (select_first[e])  first_head  |= head0[e];
      if (select_second[e]) second_head |= head0[e];
      if (select_next[e])   second_head |= head1[e];
    end
  end

  logic                probe_valid, probe_first_valid, probe_second_valid, probe_last;
  hit_id_t [5:0]       probe_first_ids, probe_second_ids;
  seed_word_t          probe_first_word, probe_second_word;

  always_ff @(posedge clk) begin
    if (rst) probe_valid <= 1'b0;
    else     probe_valid <= select_valid;
    probe_first_valid  <= select_valid && select_first_valid;
    probe_second_valid <= select_valid && select_second_valid;
    probe_last         <= select_last;
    probe_first_ids    <= first_head.ids;
    probe_second_ids   <= second_head.ids;
    probe_first_word   <= {first_head.ids[0], first_head.ids[1], first_head.ids[2], first_head.tail};
    probe_second_word  <= {second_head.ids[0], second_head.ids[1], second_head.ids[2], second_head.tail};
  end

  // probe stage: look up each hit ID of the pair in the used-hit map, which
  // still lacks the pair in the check stage, in that pair, and the second
  // seed's IDs in the first seed. An absent stereo ID (255) is never found.
  function automatic logic [5:0] found_in(input hit_id_t [5:0] ids, input hit_id_t [5:0] set);
    logic [5:0] found;
    for (int i = 0; i < 6; i++) begin
      found[i] = 1'b0;
      for (int j = 0; j < 6; j++)
        if (ids[i] < hit_id_t'(ID_SPACE) && ids[i] == set[j]) found[i] = 1'b1;
    end
    return found;
  endfunction

  // one bit per hit ID of the seed, for the used-map update
  function automatic logic [ID_SPACE-1:0] id_mask(input hit_id_t [5:0] ids);
    logic [15:0] high [6];
    logic [15:0] low  [6];
    logic [ID_SPACE-1:0] mask;
    for (int i = 0; i < 6; i++) begin
      high[i] = 16'(1) << ids[i][7:4];
      low[i]  = 16'(1) << ids[i][3:0];
    end
    for (int k = 0; k < ID_SPACE; k++) begin
      mask[k] = 1'b0;
      for (int i = 0; i < 6; i++) mask[k] |= high[i][k / 16] && low[i][k % 16];
    end
    return mask;
  endfunction

  logic [ID_SPACE-1:0] used;

  function automatic logic [5:0] found_used(input hit_id_t [5:0] ids);
    logic [5:0] found;
    for (int i = 0; i < 6; i++)
      found[i] = ids[i] < hit_id_t'(ID_SPACE) && used[ids[i]];
    return found;
  endfunction

  logic                check_valid, check_first_valid, check_second_valid, check_last;
  hit_id_t [5:0]       check_first_ids, check_second_ids;
  logic [ID_SPACE-1:0] check_first_mask, check_second_mask;
  seed_word_t          check_first_word, check_second_word;
  logic [5:0]          first_used, first_in_first, first_in_second;
  logic [5:0]          second_used, second_in_first, second_in_second, second_in_pair;
  logic                kept_first, kept_second;

  always_ff @(posedge clk) begin
    if (rst) check_valid <= 1'b0;
    else     check_valid <= probe_valid;
    check_first_valid  <= probe_valid && probe_first_valid;
    check_second_valid <= probe_valid && probe_second_valid;
    check_last         <= probe_valid && probe_last;
    check_first_ids    <= probe_first_ids;
    check_second_ids   <= probe_second_ids;
    check_first_mask   <= id_mask(probe_first_ids);
    check_second_mask  <= id_mask(probe_second_ids);
    check_first_word   <= probe_first_word;
    check_second_word  <= probe_second_word;
    first_used         <= found_used(probe_first_ids);
    second_used        <= found_used(probe_second_ids);
    first_in_first     <= found_in(probe_first_ids, check_first_ids);
    first_in_second    <= found_in(probe_first_ids, check_second_ids);
    second_in_first    <= found_in(probe_second_ids, check_first_ids);
    second_in_second   <= found_in(probe_second_ids, check_second_ids);
    second_in_pair     <= found_in(probe_second_ids, probe_first_ids);
  end

  // check stage: a seed is kept when none of its axial hits and at most one
  // of its stereo hits is taken
  logic        keep_first, keep_second;
  logic        bank_work, bank_out;
  logic [32:0] position, position_next, position_done, position_out;
  logic [7:0]  left_done;
  logic        bank_done;
  logic [7:0]  left_work;
  (* ram_style = "logic" *) seed_word_t bank [2][SEEDS_MAX];

  function automatic logic allowed(input logic [5:0] taken);
    return taken[2:0] == 3'b000 && 2'(taken[3]) + 2'(taken[4]) + 2'(taken[5]) <= 2'd1;
  endfunction

  // the second seed is judged for both outcomes of the first, then picked
  always_comb begin
    logic [5:0] first_taken, second_taken;
    logic       second_alone, second_after;
    first_taken  = first_used | (kept_first ? first_in_first : '0) | (kept_second ? first_in_second : '0);
    second_taken = second_used | (kept_first ? second_in_first : '0) | (kept_second ? second_in_second : '0);
    keep_first   = check_first_valid && allowed(first_taken);
    second_alone = allowed(second_taken);
    second_after = allowed(second_taken | second_in_pair);
    keep_second  = check_second_valid && (keep_first ? second_after : second_alone);

    unique case ({keep_first, keep_second})
      2'b11:        position_next = position << 2;
      2'b10, 2'b01: position_next = position << 1;
      default:      position_next = position;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used        <= '0;
      kept_first  <= 1'b0;
      kept_second <= 1'b0;
      position    <= 33'd1;
      bank_work   <= 1'b0;
      bank_out    <= 1'b1;
    end else if (start) begin
      used        <= '0;
      kept_first  <= 1'b0;
      kept_second <= 1'b0;
      position    <= 33'd1;
      bank_work   <= !bank_out;
    end else if (check_valid) begin
      used        <= used | (keep_first ? check_first_mask : '0) | (keep_second ? check_second_mask : '0);
      kept_first  <= keep_first;
      kept_second <= keep_second;
      position    <= position_next;
    end
    if (!rst && publish) bank_out <= bank_done;
  end

  // Both words of a pair are written before the keeps are known: the next
  // free slot takes the first word if it is kept, else the second, and the
  // slot after it takes the second word. A dropped word is overwritten by the
  // next pair or lies past the count, and the output hides slots past it.
  logic [SEEDS_MAX-1:0] first_slot;

  always_comb
    for (int k = 0; k < SEEDS_MAX; k++) first_slot[k] = keep_first && position[k];

  for (genvar b = 0; b < 2; b++) begin : bank_write
    always_ff @(posedge clk)
      for (int k = 0; k < SEEDS_MAX; k++)
        if (check_valid && bank_work == 1'(b) && (position[k] || (k > 0 && position[k-1])))
          bank[b][k] <= first_slot[k] ? check_first_word : check_second_word;
  end

  // the count of the record in the output bank, from its one-hot slot position
  always_ff @(posedge clk)
    if (rst) begin
      position_done <= 33'd1;
      position_out  <= 33'd1;
      left_done     <= '0;
      left_out      <= '0;
      bank_done     <= 1'b1;
    end else begin
      if (check_valid && check_last) begin
        position_done <= position_next;
        left_done     <= left_work;
        bank_done     <= bank_work;
      end
      // the last check must come at least a cycle before the publish
      if (publish) begin
        position_out <= position_done;
        left_out     <= left_done;
      end
    end

  always_comb begin
    accepted = '0;
    for (int k = 0; k <= SEEDS_MAX; k++)
      if (position_out[k]) accepted = 6'(k);
    for (int k = 0; k < SEEDS_MAX; k++)
      merged[k] = (6'(k) < accepted) ? bank[bank_out][k] : '0;
  end

  // seeds past the merge limit, or past the pairs that fit in time
  always_ff @(posedge clk)
    if (start)
      left_work <= (total > {pairs_needed, 1'b0}) ? 8'(total - {pairs_needed, 1'b0}) : 8'd0;

`ifndef SYNTHESIS
  // the order stage relies on every engine list being sorted by bucket
  always_ff @(posedge clk)
    if (start)
      for (int e = 0; e < ENGINES; e++)
        for (int i = 1; i < RANK_MAX; i++)
          if (i < int'(count[e]) && seeds[e][i].bucket < seeds[e][i-1].bucket)
            $error("seed_merger: engine %0d seeds are not sorted by bucket", e);
`endif

endmodule

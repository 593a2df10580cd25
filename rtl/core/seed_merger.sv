// Seed merger: takes the engines' accepted seeds in bucket, engine and
// acceptance order, two per cycle, and keeps each seed whose axial hits are
// all free and at most one of whose stereo hits is taken by a seed already
// kept. A pair passes four stages: order (with the list reads), select
// (with the comparisons against the pair ahead), probe (used-map lookups and
// the judgement for every outcome of the pair ahead) and check (pick by the
// keeps, used-map update, work bank write). The record is copied from the
// work bank at publish, so it holds while the next event merges.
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
  localparam int HALF     = RANK_MAX / 2;
  localparam int ID_SPACE = HITS_MAX;
  localparam int ROWS     = ID_SPACE / 16;

  // bucket key {past the end, bucket}
  typedef logic [4:0] key_t;

  function automatic key_t key_at(input int e, input logic [5:0] index);
    return {index >= 6'(count[e]), seeds[e][index[3:0]].bucket};
  endfunction

  // Key order without a carry chain, split in two halves so that it maps to
  // three levels of LUTs rather than a ripple through all five bits.
  function automatic logic less(input key_t a, input key_t b);
    logic high_less, high_same, low_less;
    high_less = (!a[4] && b[4]) || (a[4] == b[4] && !a[3] && b[3]);
    high_same = a[4:3] == b[4:3];
    low_less  = (!a[2] && b[2]) || (a[2] == b[2] && ((!a[1] && b[1]) || (a[1] == b[1] && !a[0] && b[0])));
    return high_less || (high_same && low_less);
  endfunction

  // (key, engine) order, the lower engine first on equal keys
  function automatic logic precedes(input key_t a, input int e, input key_t b, input int f);
    return (e < f) ? !less(b, a) : less(a, b);
  endfunction

  // what a pair needs of a seed: six hit IDs and the seed word below them
  typedef struct packed {
    hit_id_t [5:0] ids;
    logic [23:0]   tail;
  } entry_t;

  function automatic entry_t entry_of(input engine_seed_t seed);
    return {seed.ids, seed.word[23:0]};
  endfunction

  // A hit ID decoded into its row of 16 IDs and its column in the row. An
  // absent stereo ID (255) lies past the last row and has no row bit set.
  typedef struct packed {
    logic [ROWS-1:0] row;
    logic [15:0]     column;
  } spot_t;

  function automatic spot_t spot_of(input hit_id_t id);
    spot_t spot;
    for (int h = 0; h < ROWS; h++) spot.row[h] = id[7:4] == 4'(h);
    for (int l = 0; l < 16; l++) spot.column[l] = id[3:0] == 4'(l);
    return spot;
  endfunction

  // Pairs to run: as many as the limit allows, at most 16. Pairs past the
  // last seed hold no valid seed and keep nothing. The seeds are not counted
  // first, because three adders from the engines' counts to the pair count
  // set the depth to which synthesis then maps every other path.
  logic [4:0] pairs_left;
  logic       ordering;

  assign ordering = start || pairs_left != 5'd0;

  always_ff @(posedge clk)
    if (rst)
      pairs_left <= '0;
    else if (start)
      pairs_left <= (pair_limit > 5'(PAIRS)) ? 5'(PAIRS - 1) : (pair_limit == 5'd0) ? 5'd0 : pair_limit - 5'd1;
    else if (ordering)
      pairs_left <= pairs_left - 5'd1;

  // seeds past the merge limit, or past the pairs that fit in time
  logic [4:0] count_held [ENGINES];
  logic [4:0] limit_held;
  logic [6:0] total;
  logic [5:0] examined;
  logic [7:0] left_work;

  always_ff @(posedge clk)
    if (start) begin
      count_held <= count;
      limit_held <= pair_limit;
    end

  always_comb begin
    total = '0;
    for (int e = 0; e < ENGINES; e++) total = total + 7'(count_held[e]);
    examined  = (limit_held > 5'(PAIRS)) ? 6'(MERGE_MAX) : {limit_held, 1'b0};
    left_work = (total > 7'(examined)) ? 8'(total - 7'(examined)) : 8'd0;
  end

  // Order stage. It keeps the keys of the four entries from each list's
  // head on, and the order between the heads (ahead) and from each list's
  // second entry to the other heads (next_ahead), both worked out a cycle
  // early from the keys. A start takes all of it from the inputs instead.
  key_t       keys [ENGINES][4];
  logic [5:0] fetch [ENGINES];
  logic       ahead [ENGINES][ENGINES];
  logic       next_ahead [ENGINES][ENGINES];

  key_t       key_now [ENGINES][6];
  logic       ahead_now [ENGINES][ENGINES];
  logic       next_ahead_now [ENGINES][ENGINES];
  logic [3:0] take_first, take_second, take_next;
  logic [3:0] step_one, step_two;
  logic       first_valid, second_valid;

  // at a start the keys and the order come straight from the lists
  key_t list_keys [ENGINES][4];
  logic list_ahead [ENGINES][ENGINES];
  logic list_next_ahead [ENGINES][ENGINES];

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      for (int i = 0; i < 4; i++) list_keys[e][i] = key_at(e, 6'(i));
    for (int e = 0; e < ENGINES; e++)
      for (int f = 0; f < ENGINES; f++) begin
        list_ahead[e][f]      = precedes(list_keys[e][0], e, list_keys[f][0], f);
        list_next_ahead[e][f] = precedes(list_keys[e][1], e, list_keys[f][0], f);
      end
  end

  always_comb begin
    logic self [ENGINES];

    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 4; i++) key_now[e][i] = start ? list_keys[e][i] : keys[e][i];
      key_now[e][4] = key_at(e, fetch[e]);
      key_now[e][5] = key_at(e, fetch[e] + 6'd1);
    end

    for (int e = 0; e < ENGINES; e++)
      for (int f = 0; f < ENGINES; f++) begin
        ahead_now[e][f]      = start ? list_ahead[e][f] : ahead[e][f];
        next_ahead_now[e][f] = start ? list_next_ahead[e][f] : next_ahead[e][f];
      end

    // The first pick is the head with no head ahead of it. The second is the
    // first pick's next entry if that is ahead of every other head, else
    // the head with exactly one head ahead of it.
    for (int w = 0; w < ENGINES; w++) begin
      logic [2:0] behind;
      logic       passed;
      int         n;
      take_first[w] = 1'b1;
      self[w]       = 1'b1;
      passed        = 1'b0;
      n             = 0;
      for (int f = 0; f < ENGINES; f++)
        if (f != w) begin
          take_first[w] &= ahead_now[w][f];
          self[w]       &= next_ahead_now[w][f];
          behind[n]      = ahead_now[f][w];
          passed        |= ahead_now[f][w] && !next_ahead_now[f][w];
          n++;
        end
      take_second[w] = passed && (behind == 3'b001 || behind == 3'b010 || behind == 3'b100);
      take_next[w]   = take_first[w] && self[w];
    end

    // every engine's head moves by the entries taken from it
    step_two = take_next;
    step_one = (take_first & ~take_next) | take_second;

    first_valid  = 1'b0;
    second_valid = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (take_first[e]  && !key_now[e][0][4]) first_valid  = 1'b1;
      if (take_second[e] && !key_now[e][0][4]) second_valid = 1'b1;
      if (take_next[e]   && !key_now[e][1][4]) second_valid = 1'b1;
    end
  end

  // Every pick moves its list's head, also past the list's end, and the
  // keys past the end stay behind every real seed. The heads return to the
  // list start while no merge runs, which keeps the pair count off their
  // enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENGINES; e++) fetch[e] <= 6'd4;
    end else if (ordering) begin
      for (int e = 0; e < ENGINES; e++)
        if (step_two[e])      fetch[e] <= fetch[e] + 6'd2;
        else if (step_one[e]) fetch[e] <= fetch[e] + 6'd1;
    end else begin
      for (int e = 0; e < ENGINES; e++) fetch[e] <= 6'd4;
    end
  end

  // Keys and order for the next pair. Two picks move two lists by (0, 0),
  // (1, 0), (1, 1) or (2, 0) in some order, so ten comparisons between the
  // entries of two lists cover every outcome, and the moves pick the result.
  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 4; i++)
        keys[e][i] <= step_two[e] ? key_now[e][i + 2] : step_one[e] ? key_now[e][i + 1] : key_now[e][i];

      for (int f = e + 1; f < ENGINES; f++) begin
        logic [2:0] move_e, move_f;
        logic       goes_first [4][4];
        logic       new_ahead, new_next_ahead, new_next_behind;
        move_e = {step_two[e], step_one[e], !step_two[e] && !step_one[e]};
        move_f = {step_two[f], step_one[f], !step_two[f] && !step_one[f]};
        for (int a = 0; a < 4; a++)
          for (int b = 0; b < 4; b++)
            goes_first[a][b] = (a + b <= 3) ? !less(key_now[f][b], key_now[e][a]) : 1'b0;
        new_ahead       = 1'b0;
        new_next_ahead  = 1'b0;
        new_next_behind = 1'b0;
        for (int a = 0; a < 3; a++)
          for (int b = 0; b < 3; b++)
            if (a + b <= 2 && move_e[a] && move_f[b]) begin
              new_ahead       |= goes_first[a][b];
              new_next_ahead  |= goes_first[a + 1][b];
              new_next_behind |= !goes_first[a][b + 1];
            end
        ahead[e][f]      <= new_ahead;
        ahead[f][e]      <= !new_ahead;
        next_ahead[e][f] <= new_next_ahead;
        next_ahead[f][e] <= new_next_behind;
      end
    end

  // Each list is read in its even and odd entries, and a head and the entry
  // after it always fall in different halves. Both reads are registered
  // beside the order decision, with one-hot positions that also run past the
  // end of a list.
  logic [HALF-1:0] even_at [ENGINES], odd_at [ENGINES];
  logic [3:0]      odd_head;

  always_ff @(posedge clk)
    if (rst || !ordering) begin
      for (int e = 0; e < ENGINES; e++) begin
        even_at[e]  <= HALF'(1);
        odd_at[e]   <= HALF'(1);
        odd_head[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (step_two[e] || (step_one[e] && !odd_head[e])) even_at[e] <= even_at[e] << 1;
        if (step_two[e] || (step_one[e] && odd_head[e]))  odd_at[e]  <= odd_at[e] << 1;
        if (step_one[e]) odd_head[e] <= !odd_head[e];
      end
    end

  logic   select_valid;
  logic   select_first_valid, select_second_valid;
  logic [3:0] first_even, first_odd, second_even, second_odd;
  entry_t even_entry [ENGINES], odd_entry [ENGINES];

  always_ff @(posedge clk) begin
    if (rst) select_valid <= 1'b0;
    else     select_valid <= ordering;
    select_first_valid  <= first_valid;
    select_second_valid <= second_valid;
    first_even          <= take_first & ~odd_head;
    first_odd           <= take_first & odd_head;
    second_even         <= (take_second & ~odd_head) | (take_next & odd_head);
    second_odd          <= (take_second & odd_head) | (take_next & ~odd_head);
    for (int e = 0; e < ENGINES; e++) begin
      entry_t even_read, odd_read;
      even_read = '0;
      odd_read  = '0;
      for (int j = 0; j < HALF; j++) begin
        if (even_at[e][j]) even_read |= entry_of(seeds[e][2 * j]);
        if (odd_at[e][j])  odd_read  |= entry_of(seeds[e][2 * j + 1]);
      end
      even_entry[e] <= even_read;
      odd_entry[e]  <= odd_read;
    end
  end

  // Select stage: pick the pair, decode its hit IDs and compare them with
  // the pair a stage ahead, which is in the check stage when this pair is
  // probed, and with each other. An absent stereo ID (255) is never found.
  function automatic logic [5:0] found_in(input hit_id_t [5:0] ids, input hit_id_t [5:0] set);
    logic [5:0] found;
    for (int i = 0; i < 6; i++) begin
      logic [5:0] same;
      for (int j = 0; j < 6; j++) same[j] = ids[i] == set[j];
      found[i] = ids[i] < hit_id_t'(ID_SPACE) && |same;
    end
    return found;
  endfunction

  entry_t first_entry, second_entry;

  always_comb begin
    first_entry  = '0;
    second_entry = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (first_even[e])  first_entry  |= even_entry[e];
      if (first_odd[e])   first_entry  |= odd_entry[e];
      if (second_even[e]) second_entry |= even_entry[e];
      if (second_odd[e])  second_entry |= odd_entry[e];
    end
  end

  logic          probe_valid, probe_first_valid, probe_second_valid;
  hit_id_t [5:0] probe_first_ids, probe_second_ids;
  spot_t [5:0]   probe_first_spots, probe_second_spots;
  logic [23:0]   probe_first_tail, probe_second_tail;
  logic [5:0]    first_in_first, first_in_second;
  logic [5:0]    second_in_first, second_in_second, second_in_pair;

  always_ff @(posedge clk) begin
    if (rst) probe_valid <= 1'b0;
    else     probe_valid <= select_valid;
    first_in_first     <= found_in(first_entry.ids, probe_first_ids);
    first_in_second    <= found_in(first_entry.ids, probe_second_ids);
    second_in_first    <= found_in(second_entry.ids, probe_first_ids);
    second_in_second   <= found_in(second_entry.ids, probe_second_ids);
    second_in_pair     <= found_in(second_entry.ids, first_entry.ids);
    probe_first_valid  <= select_valid && select_first_valid;
    probe_second_valid <= select_valid && select_second_valid;
    probe_first_ids    <= first_entry.ids;
    probe_second_ids   <= second_entry.ids;
    probe_first_tail   <= first_entry.tail;
    probe_second_tail  <= second_entry.tail;
    for (int i = 0; i < 6; i++) begin
      probe_first_spots[i]  <= spot_of(first_entry.ids[i]);
      probe_second_spots[i] <= spot_of(second_entry.ids[i]);
    end
  end

  // Probe stage: look up each hit ID of the pair in the used-hit map, which
  // still lacks the pair in the check stage.
  // one bit per hit ID of the seed, for the used-map update
  function automatic logic [ID_SPACE-1:0] id_mask(input spot_t [5:0] spots);
    logic [ID_SPACE-1:0] mask;
    for (int k = 0; k < ID_SPACE; k++) begin
      logic [5:0] here;
      for (int i = 0; i < 6; i++) here[i] = spots[i].row[k / 16] && spots[i].column[k % 16];
      mask[k] = |here;
    end
    return mask;
  endfunction

  logic [ID_SPACE-1:0] used;
  logic [ID_SPACE-1:0] check_first_mask, check_second_mask;

  // a seed is kept when none of its axial hits and at most one of its stereo hits is taken
  function automatic logic allowed(input logic [5:0] taken);
    return !(taken[0] || taken[1] || taken[2])
        && !((taken[3] && taken[4]) || (taken[3] && taken[5]) || (taken[4] && taken[5]));
  endfunction

  // The lookups are AND-OR trees over the decoded IDs, about half as deep as
  // multiplexers on the binary IDs.
  logic [ROWS-1:0] first_in_rows [6], second_in_rows [6];
  logic [5:0]      first_used, second_used;

  always_comb
    for (int i = 0; i < 6; i++) begin
      for (int h = 0; h < ROWS; h++) begin
        first_in_rows[i][h]  = |(probe_first_spots[i].column & used[16 * h +: 16]);
        second_in_rows[i][h] = |(probe_second_spots[i].column & used[16 * h +: 16]);
      end
      first_used[i]  = |(probe_first_spots[i].row & first_in_rows[i]);
      second_used[i] = |(probe_second_spots[i].row & second_in_rows[i]);
    end

  // Each seed is judged here for the four keep patterns of the pair in the
  // check stage, and the second seed also with and without the first, so
  // the check stage only picks by the keeps.
  logic       check_valid;
  seed_word_t check_first_word, check_second_word;
  logic [3:0] first_fits, second_fits_alone, second_fits_after;

  always_ff @(posedge clk) begin
    for (int ahead_keeps = 0; ahead_keeps < 4; ahead_keeps++) begin
      logic [5:0] first_taken, second_taken;
      first_taken  = first_used | (ahead_keeps[0] ? first_in_first : '0) | (ahead_keeps[1] ? first_in_second : '0);
      second_taken = second_used | (ahead_keeps[0] ? second_in_first : '0) | (ahead_keeps[1] ? second_in_second : '0);
      first_fits[ahead_keeps]        <= probe_first_valid && allowed(first_taken);
      second_fits_alone[ahead_keeps] <= probe_second_valid && allowed(second_taken);
      second_fits_after[ahead_keeps] <= probe_second_valid && allowed(second_taken | second_in_pair);
    end

    if (rst) check_valid <= 1'b0;
    else     check_valid <= probe_valid;
    check_first_mask  <= id_mask(probe_first_spots);
    check_second_mask <= id_mask(probe_second_spots);
    check_first_word  <= {probe_first_ids[0], probe_first_ids[1], probe_first_ids[2], probe_first_tail};
    check_second_word <= {probe_second_ids[0], probe_second_ids[1], probe_second_ids[2], probe_second_tail};
  end

  // check stage: pick by the keeps of the pair ahead
  logic keep_first, keep_second, kept_first, kept_second;

  assign keep_first  = first_fits[{kept_second, kept_first}];
  assign keep_second = keep_first ? second_fits_after[{kept_second, kept_first}]
                                  : second_fits_alone[{kept_second, kept_first}];

  always_ff @(posedge clk)
    if (rst || start) begin
      kept_first  <= 1'b0;
      kept_second <= 1'b0;
    end else begin
      kept_first  <= keep_first;
      kept_second <= keep_second;
    end

  always_ff @(posedge clk)
    for (int k = 0; k < ID_SPACE; k++)
      if (rst || start)
        used[k] <= 1'b0;
      else if ((keep_first && check_first_mask[k]) || (keep_second && check_second_mask[k]))
        used[k] <= 1'b1;

  // Seeds kept ahead of the pair in the check stage, which is also its
  // first free slot. It adds the registered keeps, so the keeps of the
  // pair in the check stage stay off it.
  logic [5:0] kept_before, filled;

  assign filled = kept_before + 6'(kept_first) + 6'(kept_second);

  always_ff @(posedge clk)
    if (rst || start) kept_before <= '0;
    else              kept_before <= filled;

  // Both words of a pair are written before the keeps are known. The free
  // slot takes the first word if it is kept and the second otherwise, and
  // the slot after it takes the second word. These two slots always differ
  // in parity, so the even and odd halves of the work bank each get a single
  // word per cycle and need no multiplexer per slot. A dropped word lies at
  // or past the count and is overwritten or cleared at publish.
  seed_word_t work_even [SEEDS_MAX / 2], work_odd [SEEDS_MAX / 2];
  seed_word_t even_word, odd_word;
  logic [4:0] even_slot, odd_slot;

  assign even_word = (keep_first && !filled[0]) ? check_first_word : check_second_word;
  assign odd_word  = (keep_first &&  filled[0]) ? check_first_word : check_second_word;
  assign even_slot = 5'((filled + 6'd1) >> 1);
  assign odd_slot  = 5'(filled >> 1);

  always_ff @(posedge clk)
    if (check_valid)
      for (int j = 0; j < SEEDS_MAX / 2; j++) begin
        if (even_slot == 5'(j)) work_even[j] <= even_word;
        if (odd_slot == 5'(j))  work_odd[j]  <= odd_word;
      end

  // Record, taken at publish. The count stands from the cycle after the last
  // check, so the last check must come at least a cycle before the publish.
  always_ff @(posedge clk)
    if (rst) begin
      accepted <= '0;
      left_out <= '0;
    end else if (publish) begin
      accepted <= filled;
      left_out <= left_work;
    end

  // slots below the count, compared bit by bit to keep them off carry chains
  logic [SEEDS_MAX-1:0] below;

  always_comb
    for (int k = 0; k < SEEDS_MAX; k++) begin
      logic [5:0] slot;
      slot     = 6'(k);
      below[k] = 1'b0;
      for (int i = 0; i < 6; i++) below[k] = (filled[i] && !slot[i]) || (filled[i] == slot[i] && below[k]);
    end

  always_ff @(posedge clk)
    for (int k = 0; k < SEEDS_MAX; k++)
      if (rst || (publish && !below[k]))
        merged[k] <= '0;
      else if (publish)
        merged[k] <= (k % 2 == 0) ? work_even[k / 2] : work_odd[k / 2];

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

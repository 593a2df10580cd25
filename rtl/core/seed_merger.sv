// Seed merger: walks the four engines' stored seeds in bucket, engine and queue order, two per
// cycle, reads them from the engines' seed stores and keeps each seed none of whose axial hits
// and at most one of whose stereo hits is taken by a seed kept before it. The walk needs no
// sort: the engines report how many seeds each bucket holds, so a pair is the next two
// members of the current bucket, or its last member and the first of the next bucket. A pair
// passes four stages: order (store addresses), read (the pair from the store ports), probe
// (used-map lookups and compares with the pair ahead) and check (keeps, used map, work bank).
module seed_merger import seeder_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [4:0]   pair_limit,
  input  logic         publish,
  input  logic [6:0]   count [ENGINES],
  input  logic [6:0]   bucket_count [ENGINES][BUCKETS],
  input  logic [3:0]   bucket [ENGINES][STORE_MAX],
  input  logic         half [ENGINES],

  output logic [6:0]   seed_addr [ENGINES][2],
  input  engine_seed_t seed_data [ENGINES][2],

  output logic [5:0]   accepted,
  output logic [7:0]   left_out,
  output seed_word_t   merged [SEEDS_MAX]
);

  localparam int PAIRS    = MERGE_MAX / 2;
  localparam int ID_SPACE = HITS_MAX;
  localparam int ROWS     = ID_SPACE / 16;

  // set bits of a nibble, counted to 2
  function automatic logic [1:0] nibble_count_of(input logic [3:0] nibble);
    logic two;
    two = (nibble[0] & (nibble[1] | nibble[2] | nibble[3])) | (nibble[1] & (nibble[2] | nibble[3]))
        | (nibble[2] & nibble[3]);
    return two ? 2'd2 : {1'b0, nibble != '0};
  endfunction

  // First and second set bit of a word, found per nibble, then per group of four nibbles, then
  // over the four groups, so that no step chains more than four places.
  typedef struct packed {
    logic [1:0] count;   // set bits, at most 2
    logic [5:0] first;
    logic [5:0] second;
  } two_t;

  function automatic two_t first_two(input logic [63:0] bits);
    logic [1:0] count [16], first [16], second [16];
    logic [1:0] group_count [4];
    logic [3:0] group_first [4], group_second [4];
    two_t result;

    for (int n = 0; n < 16; n++) begin
      logic [3:0] nibble;
      nibble   = bits[4 * n +: 4];
      count[n] = nibble_count_of(nibble);
      first[n]  = nibble[0] ? 2'd0 : nibble[1] ? 2'd1 : nibble[2] ? 2'd2 : 2'd3;
      second[n] = nibble[0] ? (nibble[1] ? 2'd1 : nibble[2] ? 2'd2 : 2'd3)
                            : (nibble[1] ? (nibble[2] ? 2'd2 : 2'd3) : 2'd3);
    end

    for (int g = 0; g < 4; g++) begin
      logic found;
      group_count[g]  = '0;
      group_first[g]  = '0;
      group_second[g] = '0;
      found = 1'b0;
      for (int n = 4 * g + 3; n >= 4 * g; n--)
        if (count[n] != '0) begin
          group_second[g] = (count[n] == 2'd2) ? {2'(n), second[n]} : group_first[g];
          group_first[g]  = {2'(n), first[n]};
        end
      for (int n = 4 * g; n < 4 * g + 4; n++) begin
        if (count[n] == 2'd2 && group_count[g] == '0) group_count[g] = 2'd2;
        else if (count[n] != '0 && group_count[g] != 2'd2) group_count[g] = group_count[g] + 2'd1;
      end
    end

    result = '0;
    for (int g = 3; g >= 0; g--)
      if (group_count[g] != '0) begin
        result.second = (group_count[g] == 2'd2) ? {2'(g), group_second[g]} : result.first;
        result.first  = {2'(g), group_first[g]};
      end
    return result;
  endfunction

  function automatic logic [3:0] lowest_bucket(input logic [BUCKETS-1:0] bits);
    lowest_bucket = '0;
    for (int b = BUCKETS - 1; b >= 0; b--)
      if (bits[b]) lowest_bucket = 4'(b);
  endfunction

  // first set bit, per nibble and then per group of four nibbles
  function automatic logic [5:0] first_of(input logic [63:0] bits);
    logic [3:0] any;
    logic [3:0] nibble_first [4];
    for (int g = 0; g < 4; g++) begin
      logic [15:0] word;
      word = bits[16 * g +: 16];
      any[g] = word != '0;
      nibble_first[g] = '0;
      for (int n = 3; n >= 0; n--)
        if (word[4 * n +: 4] != '0)
          nibble_first[g] = {2'(n), word[4 * n] ? 2'd0 : word[4 * n + 1] ? 2'd1 : word[4 * n + 2] ? 2'd2 : 2'd3};
    end
    first_of = '0;
    for (int g = 3; g >= 0; g--)
      if (any[g]) first_of = {2'(g), nibble_first[g]};
  endfunction

  // the word without its lowest set bit, and without its lowest two
  typedef struct packed {
    logic [63:0] one;
    logic [63:0] two;
  } stripped_t;

  // The strips are subtractions, which map to carry chains: a flat form of the same terms
  // was mapped up to 15 LUT levels deep, shared with the position encoders.
  function automatic stripped_t stripped(input logic [63:0] bits);
    stripped_t result;
    result.one = bits & (bits - 64'd1);
    result.two = result.one & (result.one - 64'd1);
    return result;
  endfunction

  // Order stage
  //
  // The walk state is, per engine, the queue positions of the current bucket's seeds not yet
  // taken and their count, the next bucket with its counts, and the buckets after it. While no
  // merge runs the state is loaded every cycle from the engines' results, which stand from the
  // cycle before the start, so the first pair is addressed in the start cycle.
  logic [4:0]  pairs_left;
  logic        running, issuing, loading;

  assign running = pairs_left != '0;
  assign issuing = start ? pair_limit != '0 : running;
  assign loading = !start && !running;

  always_ff @(posedge clk)
    if (rst)
      pairs_left <= '0;
    else if (start)
      pairs_left <= (pair_limit > 5'(PAIRS)) ? 5'(PAIRS - 1) : (pair_limit == '0) ? '0 : pair_limit - 5'd1;
    else if (running)
      pairs_left <= pairs_left - 5'd1;

  logic [6:0]         current_left [ENGINES], next_left [ENGINES];
  logic [63:0]        current_member [ENGINES];
  logic [3:0]         third, fourth;
  logic               third_valid, fourth_valid;
  logic [BUCKETS-1:0] beyond;
  logic [6:0]         held_count [ENGINES][BUCKETS];
  logic [8:0]         total, merge_total;

  always_ff @(posedge clk)
    if (start) merge_total <= total;

  // buckets with seeds in the results as they stand, and the lowest four of them
  logic [BUCKETS-1:0] present, load_after [4];
  logic [3:0]         load_bucket [4];

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      present[b] = 1'b0;
      for (int e = 0; e < ENGINES; e++) present[b] |= bucket_count[e][b] != '0;
    end
    for (int k = 0; k < 4; k++) begin
      logic [BUCKETS-1:0] left;
      left           = (k == 0) ? present : load_after[(k == 0) ? 0 : k - 1];
      load_bucket[k] = lowest_bucket(left);
      load_after[k]  = left & (left - BUCKETS'(1));
    end
  end

  // The third and fourth buckets with seeds are kept in registers, so that the compares and
  // the count selections below start from a register. The two after them are found here.
  logic [3:0]         beyond_first, beyond_second;
  logic [BUCKETS-1:0] beyond_one, beyond_two;

  always_comb begin
    beyond_first  = lowest_bucket(beyond);
    beyond_one    = beyond & (beyond - BUCKETS'(1));
    beyond_second = lowest_bucket(beyond_one);
    beyond_two    = beyond_one & (beyond_one - BUCKETS'(1));
  end

  logic [3:0] later_first, later_second;
  logic       later_some, later_many;

  assign later_first  = third;
  assign later_second = fourth;
  assign later_some   = third_valid;
  assign later_many   = fourth_valid;

  // Members of the two buckets that may be loaded: the first two with seeds while no merge
  // runs, the two after the next bucket during a merge. Queue positions past an engine's count
  // may match too, but they lie behind its real members and are never taken.
  // The compares and the selects below are kept as nets of their own, so that the mapper
  // does not fold the late selects into the compare and strip logic.
  (* keep *) logic [63:0] first_member [ENGINES], second_member [ENGINES];
  logic [63:0] next_member [ENGINES];
  logic [3:0]  first_bucket, second_bucket;

  assign first_bucket  = loading ? load_bucket[0] : later_first;
  assign second_bucket = loading ? load_bucket[1] : later_second;

  always_comb
    for (int e = 0; e < ENGINES; e++)
      for (int i = 0; i < 64; i++) begin
        first_member[e][i]  = bucket[e][i] == first_bucket;
        second_member[e][i] = bucket[e][i] == second_bucket;
      end

  logic [5:0]  first_at [ENGINES], second_at [ENGINES], next_at [ENGINES];
  logic [ENGINES-1:0] has_one, has_two, just_one, just_two, has_next, next_one;

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      two_t current_two;
      current_two  = first_two(current_member[e]);
      first_at[e]  = current_two.first;
      second_at[e] = current_two.second;
      next_at[e]   = first_of(next_member[e]);
    end

  // The first seed comes from the lowest engine with seeds left. The second is that
  // engine's next seed, else the first of the next engine with seeds left, else the first
  // of the next bucket. Port 0 of each engine reads its first member and port 1 the seed the
  // second pick may need of it, so the addresses wait for no pick.
  logic [ENGINES-1:0] pick_first, pick_second_same, pick_second_other, pick_second_next;
  logic               first_valid, second_valid;

  always_comb begin
    logic found_first, found_other, found_next;
    pick_first        = '0;
    pick_second_same  = '0;
    pick_second_other = '0;
    pick_second_next  = '0;
    found_first = 1'b0;
    found_other = 1'b0;
    found_next  = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      if (has_one[e]) begin
        if (!found_first) begin
          pick_first[e]       = 1'b1;
          pick_second_same[e] = has_two[e];
          found_first         = 1'b1;
          found_other         = has_two[e];
        end else if (!found_other) begin
          pick_second_other[e] = 1'b1;
          found_other          = 1'b1;
        end
      end
    for (int e = 0; e < ENGINES; e++)
      if (has_next[e] && !found_next && !found_other) begin
        pick_second_next[e] = 1'b1;
        found_next          = 1'b1;
      end
    first_valid      = issuing && found_first;
    second_valid     = issuing && (found_other || found_next);
  end

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      seed_addr[e][0] = {half[e], first_at[e]};
      seed_addr[e][1] = {half[e], pick_second_same[e] ? second_at[e] : pick_second_other[e] ? first_at[e] : next_at[e]};
    end

  stripped_t current_stripped [ENGINES], next_stripped [ENGINES];

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      current_stripped[e] = stripped(current_member[e]);
      next_stripped[e]    = stripped(next_member[e]);
    end

  // Seeds taken from the current bucket per engine. A pair takes two seeds of the current
  // bucket while it has them, so the bucket runs out when at most two are left over all
  // engines, and the pair reaches into the next bucket when exactly one is left. These are
  // read from the flags directly rather than from the picks, which keeps them shallow.
  logic [1:0] taken [ENGINES];
  logic       current_done, current_single, next_done;

  always_comb begin
    int ones, twos, nexts;
    ones  = 0;
    twos  = 0;
    nexts = 0;
    for (int e = 0; e < ENGINES; e++) begin
      taken[e] = {pick_second_same[e], pick_first[e] ^ pick_second_same[e] | pick_second_other[e]};
      ones  += int'(just_one[e]);
      twos  += int'(just_two[e]);
      nexts += int'(has_next[e]);
    end
    current_done   = (has_two & ~just_two) == '0 && ((twos == 0 && ones <= 2) || (twos == 1 && ones == 0));
    current_single = (has_two & ~just_two) == '0 && twos == 0 && ones == 1;
    next_done      = nexts == 1 && (has_next & next_one) != '0;
  end

  // next walk state
  logic [63:0]        current_member_next [ENGINES], next_member_next [ENGINES];
  logic [6:0]         current_left_next [ENGINES], next_left_next [ENGINES];
  logic [3:0]         third_next, fourth_next;
  logic               third_valid_next, fourth_valid_next;
  logic [BUCKETS-1:0] beyond_next;

  // Each mask bit is a flat AND-OR of its sources under one-hot selects, so that the strips
  // and the selects meet only in the last LUT level.
  (* keep *) logic               staying, advancing, jumping;
  (* keep *) logic [ENGINES-1:0] hold_current, take_one, take_two, enter_next, enter_next_less, enter_new;

  always_comb begin
    staying   = !loading && first_valid && !current_done;
    advancing = !loading && first_valid && current_done && !(current_single && next_done);
    jumping   = loading || (first_valid && current_done && current_single && next_done);
    for (int e = 0; e < ENGINES; e++) begin
      take_one[e]        = staying && taken[e] == 2'd1;
      take_two[e]        = staying && taken[e] == 2'd2;
      enter_next[e]      = advancing && !pick_second_next[e];
      enter_next_less[e] = advancing && pick_second_next[e];
      enter_new[e]       = jumping;
      hold_current[e]    = !(take_one[e] || take_two[e] || advancing || jumping);
      current_member_next[e] = ({64{hold_current[e]}} & current_member[e])
                             | ({64{take_one[e]}} & current_stripped[e].one)
                             | ({64{take_two[e]}} & current_stripped[e].two)
                             | ({64{enter_next[e]}} & next_member[e])
                             | ({64{enter_next_less[e]}} & next_stripped[e].one)
                             | ({64{enter_new[e]}} & first_member[e]);
      next_member_next[e]    = ({64{!advancing && !jumping}} & next_member[e])
                             | ({64{advancing}} & first_member[e])
                             | ({64{jumping}} & second_member[e]);
    end
  end

  always_comb begin
    current_left_next   = current_left;
    next_left_next      = next_left;
    third_next          = third;
    fourth_next         = fourth;
    third_valid_next    = third_valid;
    fourth_valid_next   = fourth_valid;
    beyond_next         = beyond;
    if (loading) begin
      for (int e = 0; e < ENGINES; e++) begin
        current_left_next[e]   = present != '0 ? bucket_count[e][load_bucket[0]] : '0;
        next_left_next[e]      = load_after[0] != '0 ? bucket_count[e][load_bucket[1]] : '0;
      end
      third_next        = load_bucket[2];
      fourth_next       = load_bucket[3];
      third_valid_next  = load_after[1] != '0;
      fourth_valid_next = load_after[2] != '0;
      beyond_next       = load_after[3];
    end else if (first_valid) begin
      if (!current_done) begin
        // still in the current bucket
        for (int e = 0; e < ENGINES; e++) begin
          current_left_next[e]   = current_left[e] - 7'(taken[e]);
        end
      end else if (!(current_single && next_done)) begin
        // the next bucket becomes the current one, less the seed it gave the pair
        for (int e = 0; e < ENGINES; e++) begin
          current_left_next[e]   = next_left[e] - 7'(pick_second_next[e]);
          next_left_next[e]      = later_some ? held_count[e][later_first] : '0;
        end
        third_next        = fourth;
        fourth_next       = beyond_first;
        third_valid_next  = fourth_valid;
        fourth_valid_next = beyond != '0;
        beyond_next       = beyond_one;
      end else begin
        // the next bucket gave its only seed
        for (int e = 0; e < ENGINES; e++) begin
          current_left_next[e]   = later_some ? held_count[e][later_first] : '0;
          next_left_next[e]      = later_many ? held_count[e][later_second] : '0;
        end
        third_next        = beyond_first;
        fourth_next       = beyond_second;
        third_valid_next  = beyond != '0;
        fourth_valid_next = beyond_one != '0;
        beyond_next       = beyond_two;
      end
    end
  end

  // The counts are kept with flags for at least one, at least two, exactly one and exactly
  // two seeds left, which the picks read at once. Each case takes its flags from a short
  // source: compares of the registered counts for the seeds taken, flags of every bucket held
  // at the load, or the results themselves while no merge runs.
  typedef struct packed {
    logic some, many, one, two;
  } flags_t;

  function automatic flags_t flags_of(input logic [6:0] value);
    return '{some: value != '0, many: value[6:1] != '0, one: value == 7'd1, two: value == 7'd2};
  endfunction

  // flags of a count less 0, 1 or 2
  function automatic flags_t flags_less(input logic [6:0] value, input logic [1:0] less);
    logic [4:0] at_least, exactly;
    for (int k = 1; k <= 4; k++) begin
      at_least[k] = value[6:3] != '0 || value[2:0] >= 3'(k);
      exactly[k]  = value[6:3] == '0 && value[2:0] == 3'(k);
    end
    at_least[0] = 1'b1;
    exactly[0]  = value == '0;
    return '{some: at_least[int'(less) + 1], many: at_least[int'(less) + 2], one: exactly[int'(less) + 1],
             two: exactly[int'(less) + 2]};
  endfunction

  flags_t held_flags [ENGINES][BUCKETS];
  flags_t current_flags_next [ENGINES], next_flags_next [ENGINES];

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      current_flags_next[e] = '{some: has_one[e], many: has_two[e], one: just_one[e], two: just_two[e]};
      next_flags_next[e]    = '{some: has_next[e], many: 1'b0, one: next_one[e], two: 1'b0};
      if (loading) begin
        current_flags_next[e] = present != '0 ? flags_of(bucket_count[e][load_bucket[0]]) : '0;
        next_flags_next[e]    = load_after[0] != '0 ? flags_of(bucket_count[e][load_bucket[1]]) : '0;
      end else if (first_valid) begin
        if (!current_done) begin
          current_flags_next[e] = flags_less(current_left[e], taken[e]);
        end else if (!(current_single && next_done)) begin
          current_flags_next[e] = flags_less(next_left[e], {1'b0, pick_second_next[e]});
          next_flags_next[e]    = later_some ? held_flags[e][later_first] : '0;
        end else begin
          current_flags_next[e] = later_some ? held_flags[e][later_first] : '0;
          next_flags_next[e]    = later_many ? held_flags[e][later_second] : '0;
        end
      end
    end

  always_ff @(posedge clk) begin
    current_member <= current_member_next;
    next_member    <= next_member_next;
    current_left   <= current_left_next;
    next_left      <= next_left_next;
    third          <= third_next;
    fourth         <= fourth_next;
    third_valid    <= third_valid_next;
    fourth_valid   <= fourth_valid_next;
    beyond         <= beyond_next;
    for (int e = 0; e < ENGINES; e++) begin
      {has_one[e], has_two[e], just_one[e], just_two[e]} <= current_flags_next[e];
      has_next[e] <= next_flags_next[e].some;
      next_one[e] <= next_flags_next[e].one;
    end
    if (loading) begin
      held_count <= bucket_count;
      for (int e = 0; e < ENGINES; e++)
        for (int b = 0; b < BUCKETS; b++) held_flags[e][b] <= flags_of(bucket_count[e][b]);
      total      <= 9'(count[0]) + 9'(count[1]) + 9'(count[2]) + 9'(count[3]);
    end
  end

  // Read stage: the pair comes from port 0 of the first engine and port 1 of the second
  typedef struct packed {
    hit_id_t [5:0] ids;
    logic [23:0]   tail;
  } entry_t;

  logic               read_valid, read_first_valid, read_second_valid;
  logic [ENGINES-1:0] read_first_from, read_second_from;

  always_ff @(posedge clk) begin
    if (rst) read_valid <= 1'b0;
    else     read_valid <= issuing;
    read_first_valid  <= first_valid;
    read_second_valid <= second_valid;
    read_first_from   <= pick_first;
    read_second_from  <= pick_second_same | pick_second_other | pick_second_next;
  end

  entry_t first_entry, second_entry;

  always_comb begin
    first_entry  = '0;
    second_entry = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (read_first_from[e])  first_entry  |= {seed_data[e][0].ids, seed_data[e][0].word[23:0]};
      if (read_second_from[e]) second_entry |= {seed_data[e][1].ids, seed_data[e][1].word[23:0]};
    end
  end

  logic   probe_valid, probe_first_valid, probe_second_valid;
  entry_t probe_first, probe_second;

  always_ff @(posedge clk) begin
    if (rst) probe_valid <= 1'b0;
    else     probe_valid <= read_valid;
    probe_first_valid  <= read_valid && read_first_valid;
    probe_second_valid <= read_valid && read_second_valid;
    probe_first        <= first_entry;
    probe_second       <= second_entry;
  end

  // Probe stage: look each hit ID up in the used-hit map, which still lacks the pair in the
  // check stage, and compare the pair with that pair and with itself.

  // A hit ID decoded into its row of 16 IDs and its column in the row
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

  function automatic logic [5:0] found_in(input hit_id_t [5:0] ids, input hit_id_t [5:0] set);
    logic [5:0] found;
    for (int i = 0; i < 6; i++) begin
      found[i] = 1'b0;
      for (int j = 0; j < 6; j++) found[i] |= ids[i] == set[j];
    end
    return found;
  endfunction

  function automatic logic [ID_SPACE-1:0] id_mask(input spot_t [2:0] spots);
    logic [ID_SPACE-1:0] mask;
    for (int k = 0; k < ID_SPACE; k++)
      mask[k] = (spots[0].row[k / 16] & spots[0].column[k % 16]) | (spots[1].row[k / 16] & spots[1].column[k % 16])
              | (spots[2].row[k / 16] & spots[2].column[k % 16]);
    return mask;
  endfunction

  // Any used axial hit rejects a seed, so the three axial IDs share one lookup through their
  // mask. The stereo IDs are looked up one by one, because two of them must be counted.
  logic [ID_SPACE-1:0] used, first_axial, second_axial, first_stereo, second_stereo;
  spot_t [5:0]         first_spots, second_spots;
  logic [5:0]          first_used, second_used;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      first_spots[i]  = spot_of(probe_first.ids[i]);
      second_spots[i] = spot_of(probe_second.ids[i]);
    end
    first_axial   = id_mask(first_spots[2:0]);
    second_axial  = id_mask(second_spots[2:0]);
    first_stereo  = id_mask(first_spots[5:3]);
    second_stereo = id_mask(second_spots[5:3]);
    first_used    = {3'b000, 2'b00, |(used & first_axial)};
    second_used   = {3'b000, 2'b00, |(used & second_axial)};
    for (int i = 3; i < 6; i++) begin
      logic [ROWS-1:0] first_rows, second_rows;
      for (int h = 0; h < ROWS; h++) begin
        first_rows[h]  = |(first_spots[i].column & used[16 * h +: 16]);
        second_rows[h] = |(second_spots[i].column & used[16 * h +: 16]);
      end
      first_used[i]  = |(first_spots[i].row & first_rows);
      second_used[i] = |(second_spots[i].row & second_rows);
    end
  end

  logic                check_valid, check_first_valid, check_second_valid;
  entry_t              check_first, check_second;
  logic [5:0]          check_first_used, check_second_used;
  logic [5:0]          first_in_first, first_in_second, second_in_first, second_in_second, second_in_pair;
  logic [ID_SPACE-1:0] check_first_mask, check_second_mask;

  always_ff @(posedge clk) begin
    if (rst) check_valid <= 1'b0;
    else     check_valid <= probe_valid;
    check_first_valid  <= probe_first_valid;
    check_second_valid <= probe_second_valid;
    check_first        <= probe_first;
    check_second       <= probe_second;
    check_first_used   <= first_used;
    check_second_used  <= second_used;
    first_in_first     <= found_in(probe_first.ids, check_first.ids);
    first_in_second    <= found_in(probe_first.ids, check_second.ids);
    second_in_first    <= found_in(probe_second.ids, check_first.ids);
    second_in_second   <= found_in(probe_second.ids, check_second.ids);
    second_in_pair     <= found_in(probe_second.ids, probe_first.ids);
    check_first_mask   <= first_axial | first_stereo;
    check_second_mask  <= second_axial | second_stereo;
  end

  // Check stage. A seed is kept when none of its axial hits and at most one of its stereo hits
  // is taken; a taken stereo hit is then left out of the seed, which changes nothing in the
  // used map, because that hit is in it already. No seed is examined after the 32nd keep.
  function automatic logic allowed(input logic [5:0] clash);
    return !(clash[0] || clash[1] || clash[2])
        && !((clash[3] && clash[4]) || (clash[3] && clash[5]) || (clash[4] && clash[5]));
  endfunction

  // The kept and examined counts are registers, so that the keeps start from a register and
  // the count adders follow them.
  logic       kept_first, kept_second, examine_first, examine_second;
  logic [5:0] filled;
  logic [8:0] examined;
  logic       room_first, room_second_alone, room_second_after;
  logic [5:0] first_taken, second_taken;
  logic       keep_first, keep_second;

  always_comb begin
    room_first        = filled < 6'(SEEDS_MAX);
    room_second_alone = room_first;
    room_second_after = filled < 6'(SEEDS_MAX - 1);
    first_taken  = check_first_used | (kept_first ? first_in_first : '0) | (kept_second ? first_in_second : '0);
    second_taken = check_second_used | (kept_first ? second_in_first : '0) | (kept_second ? second_in_second : '0);
    keep_first   = check_valid && check_first_valid && room_first && allowed(first_taken);
    keep_second  = check_valid && check_second_valid
                && (keep_first ? room_second_after && allowed(second_taken | second_in_pair)
                               : room_second_alone && allowed(second_taken));
  end

  assign examine_first  = check_valid && check_first_valid && room_first;
  assign examine_second = check_valid && check_second_valid && (keep_first ? room_second_after : room_second_alone);

  always_ff @(posedge clk)
    if (rst || start) begin
      kept_first  <= 1'b0;
      kept_second <= 1'b0;
      filled      <= '0;
      examined    <= '0;
    end else begin
      kept_first  <= keep_first;
      kept_second <= keep_second;
      filled      <= filled + 6'(keep_first) + 6'(keep_second);
      examined    <= examined + 9'(examine_first) + 9'(examine_second);
    end

  always_ff @(posedge clk)
    for (int k = 0; k < ID_SPACE; k++)
      if (rst || start)
        used[k] <= 1'b0;
      else if ((keep_first && check_first_mask[k]) || (keep_second && check_second_mask[k]))
        used[k] <= 1'b1;

  // Both words of a pair are written before the keeps are known. The free slot takes the
  // first word if it is kept and the second otherwise, and the slot after it takes the second
  // word. These two slots always differ in parity, so each half of the work bank takes one
  // word per cycle. A dropped word lies at or past the count and is cleared at publish. The
  // choice uses the first seed's hit rule alone: without a valid seed or room no later word
  // is kept, so the slot is never read, and this keeps the valid and room terms off the path.
  function automatic seed_word_t word_of(input entry_t entry);
    return {entry.ids[0], entry.ids[1], entry.ids[2], entry.tail};
  endfunction

  seed_word_t work_even [SEEDS_MAX / 2], work_odd [SEEDS_MAX / 2];
  seed_word_t even_word, odd_word;
  logic [4:0] even_slot, odd_slot;

  logic first_allowed;

  assign first_allowed = allowed(first_taken);
  assign even_word = (first_allowed && !filled[0]) ? word_of(check_first) : word_of(check_second);
  assign odd_word  = (first_allowed &&  filled[0]) ? word_of(check_first) : word_of(check_second);
  assign even_slot = 5'((filled + 6'd1) >> 1);
  assign odd_slot  = 5'(filled >> 1);

  always_ff @(posedge clk)
    if (check_valid)
      for (int j = 0; j < SEEDS_MAX / 2; j++) begin
        if (even_slot == 5'(j)) work_even[j] <= even_word;
        if (odd_slot == 5'(j))  work_odd[j]  <= odd_word;
      end

  // Record, taken at publish, which must come at least a cycle after the last check
  always_ff @(posedge clk)
    if (rst) begin
      accepted <= '0;
      left_out <= '0;
    end else if (publish) begin
      accepted <= filled;
      left_out <= (merge_total - examined > 9'd255) ? 8'd255 : 8'(merge_total - examined);
    end

  logic [SEEDS_MAX-1:0] below;

  always_comb
    for (int k = 0; k < SEEDS_MAX; k++) below[k] = 6'(k) < filled;

  always_ff @(posedge clk)
    for (int k = 0; k < SEEDS_MAX; k++)
      if (rst || (publish && !below[k]))
        merged[k] <= '0;
      else if (publish)
        merged[k] <= (k % 2 == 0) ? work_even[k / 2] : work_odd[k / 2];

endmodule

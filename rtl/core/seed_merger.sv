// Seed merger: walks the four engines' stored seeds in bucket, engine and queue order, two per
// cycle, reads them from the engines' seed stores and keeps each seed none of whose axial hits
// and at most one of whose stereo hits is taken by a seed kept before it. The walk needs no
// sort: the engines report how many seeds each bucket holds and each seed's rank in its
// bucket, so a pair is the next two members of the current bucket, or its last member and the
// first of the next bucket, and each member is found in its store by a compare of bucket and
// rank. A pair passes four stages: order (store addresses), read (the pair from the store
// ports), probe (used-map lookups and compares with the pair ahead) and check (keeps, used
// map, work bank).
module seed_merger import seeder_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [4:0]   pair_limit,
  input  logic         publish,
  input  logic [6:0]   count [ENGINES],
  input  logic [6:0]   bucket_count [ENGINES][BUCKETS],
  input  logic [6:0]   bucket_count_ahead [ENGINES][BUCKETS],
  input  logic [3:0]   bucket [ENGINES][STORE_MAX],
  input  logic [6:0]   rank [ENGINES][STORE_MAX],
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

  function automatic logic [3:0] lowest_bucket(input logic [BUCKETS-1:0] bits);
    lowest_bucket = '0;
    for (int b = BUCKETS - 1; b >= 0; b--)
      if (bits[b]) lowest_bucket = 4'(b);
  endfunction

  function automatic logic [BUCKETS-1:0] lowest_one(input logic [BUCKETS-1:0] bits);
    logic below;
    below = 1'b0;
    for (int b = 0; b < BUCKETS; b++) begin
      lowest_one[b] = bits[b] && !below;
      below |= bits[b];
    end
  endfunction

  // queue position of a one-hot match, zero without one
  function automatic logic [5:0] position_of(input logic [STORE_MAX-1:0] match);
    position_of = '0;
    for (int i = 0; i < STORE_MAX; i++)
      if (match[i]) position_of |= 6'(i);
  endfunction

  // Order stage
  //
  // The walk state is the current and the next bucket with seeds, the buckets after them, and
  // per engine the seeds of the current bucket issued so far and the counts left in the current
  // and the next bucket. While no merge runs the state is loaded every cycle from the engines'
  // results, which stand from the cycle before the start, so the first pair is addressed in the
  // start cycle.
  logic [4:0]  pairs_left, pairs_left_next;
  logic        running, issuing, loading;

  assign issuing = start ? pair_limit != '0 : running;
  assign loading = !start && !running;

  always_comb
    if (start)        pairs_left_next = (pair_limit > 5'(PAIRS)) ? 5'(PAIRS - 1) : (pair_limit == '0) ? '0 : pair_limit - 5'd1;
    else if (running) pairs_left_next = pairs_left - 5'd1;
    else              pairs_left_next = pairs_left;

  // running is its own register, because the load selects below hang on it
  always_ff @(posedge clk)
    if (rst) begin
      pairs_left <= '0;
      running    <= 1'b0;
    end else begin
      pairs_left <= pairs_left_next;
      running    <= pairs_left_next != '0;
    end

  logic [6:0]         current_left [ENGINES], next_left [ENGINES];
  logic [5:0]         issued [ENGINES], issued_plus [ENGINES];
  logic [3:0]         current_bucket, next_bucket;
  logic [3:0]         third, fourth;
  logic               third_valid, fourth_valid;
  logic [BUCKETS-1:0] beyond;
  logic [8:0]         total, merge_total;

  always_ff @(posedge clk)
    if (start) merge_total <= total;

  // Load, first step. The per-bucket counts come from four stores across the device, and a
  // load in the one cycle between the results and the start was far too slow, so the load
  // takes two cycles. bucket_count_ahead gives the counts as they will stand in the next cycle.
  // We register them with the buckets that hold seeds and the lowest two of these as one-hot
  // masks, and the second step selects among registers.
  typedef struct packed {
    logic some, many, one, two;
  } flags_t;

  function automatic flags_t flags_of(input logic [6:0] value);
    return '{some: value != '0, many: value[6:1] != '0, one: value == 7'd1, two: value == 7'd2};
  endfunction

  logic [6:0]         ahead_count [ENGINES][BUCKETS];
  logic [BUCKETS-1:0] ahead_present, ahead_first, ahead_second;

  always_ff @(posedge clk) begin
    logic [BUCKETS-1:0] present, rest;
    for (int b = 0; b < BUCKETS; b++) begin
      present[b] = 1'b0;
      for (int e = 0; e < ENGINES; e++) present[b] |= bucket_count_ahead[e][b] != '0;
    end
    rest = present & ~lowest_one(present);
    for (int e = 0; e < ENGINES; e++)
      for (int b = 0; b < BUCKETS; b++) ahead_count[e][b] <= bucket_count_ahead[e][b];
    ahead_present <= present;
    ahead_first   <= lowest_one(present);
    ahead_second  <= lowest_one(rest);
  end

`ifndef SYNTHESIS
  // the counts taken one cycle ahead must be the ones the merge then reads
  logic ahead_held;

  always_ff @(posedge clk) begin
    ahead_held <= ahead_count == bucket_count;
    if (!rst && start && !ahead_held)
      $error("seed_merger: the per-bucket counts of the load differ from those at the start");
  end
`endif

  // Load, second step: the counts and flags of the lowest two buckets with seeds, and the third
  // and fourth of them. Each bucket's place among the buckets with seeds is counted in
  // parallel, because a chain of four lowest-bit searches was the merger's worst path.
  logic [BUCKETS-1:0] load_below [5], load_place [4], load_beyond;
  logic [3:0]         load_bucket [4];
  logic               load_valid [4];
  logic [6:0]         loaded [ENGINES][2];
  flags_t             loaded_flags [ENGINES][2];

  // load_below[k][b]: at least k buckets below b hold seeds
  always_comb begin
    load_below[0] = '1;
    for (int k = 1; k <= 4; k++) begin
      load_below[k][0] = 1'b0;
      for (int b = 1; b < BUCKETS; b++)
        load_below[k][b] = load_below[k][b - 1] || (load_below[k - 1][b - 1] && ahead_present[b - 1]);
    end
    for (int k = 0; k < 4; k++) begin
      load_place[k]  = ahead_present & load_below[k] & ~load_below[k + 1];
      load_bucket[k] = '0;
      for (int b = 0; b < BUCKETS; b++)
        if (load_place[k][b]) load_bucket[k] |= 4'(b);
      load_valid[k]  = load_place[k] != '0;
    end
    load_beyond = ahead_present & load_below[4];
    for (int e = 0; e < ENGINES; e++) begin
      loaded[e] = '{default: '0};
      for (int b = 0; b < BUCKETS; b++) begin
        if (ahead_first[b])  loaded[e][0] |= ahead_count[e][b];
        if (ahead_second[b]) loaded[e][1] |= ahead_count[e][b];
      end
      loaded_flags[e][0] = flags_of(loaded[e][0]);
      loaded_flags[e][1] = flags_of(loaded[e][1]);
    end
  end

  // The third and fourth buckets with seeds are kept in registers, so that the count
  // selections below start from a register. The two after them are found here.
  logic [3:0]         beyond_first, beyond_second;
  logic [BUCKETS-1:0] beyond_one, beyond_two;

  always_comb begin
    beyond_first  = lowest_bucket(beyond);
    beyond_one    = beyond & (beyond - BUCKETS'(1));
    beyond_second = lowest_bucket(beyond_one);
    beyond_two    = beyond_one & (beyond_one - BUCKETS'(1));
  end

  // counts of the two buckets after the next one, during a merge
  logic [6:0] upcoming [ENGINES][2];

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      upcoming[e][0] = third_valid ? bucket_count[e][third] : '0;
      upcoming[e][1] = fourth_valid ? bucket_count[e][fourth] : '0;
    end

  logic [ENGINES-1:0] has_one, has_two, just_one, just_two, has_next, next_one;

  // Store lookups. Port 0 of an engine reads its next member, which is rank `issued` of the
  // current bucket or, with none left there, rank 0 of the next bucket. Port 1 reads the
  // member after it, which the pair needs only when both seeds come from this engine. A
  // position that the event did not fill carries rank 64, so exactly one position matches the
  // key of a stored seed.
  //
  // The three keys are compared and encoded from registers, and the flags choose among the
  // positions at the end. Choosing the key first put its multiplexer and a route across the
  // device in front of the compares, and that was the worst path with the stores.
  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      logic [STORE_MAX-1:0] in_current, in_next, at_issued, at_following, at_first;
      logic [5:0]           member, following, next_first;
      for (int i = 0; i < STORE_MAX; i++) begin
        in_current[i]   = bucket[e][i] == current_bucket;
        in_next[i]      = bucket[e][i] == next_bucket;
        at_issued[i]    = rank[e][i] == {1'b0, issued[e]};
        at_following[i] = rank[e][i] == {1'b0, issued_plus[e]};
        at_first[i]     = rank[e][i] == 7'd0;
      end
      member     = position_of(in_current & at_issued);
      following  = position_of(in_current & at_following);
      next_first = position_of(in_next & at_first);
      seed_addr[e][0] = {half[e], has_one[e] ? member : next_first};
      seed_addr[e][1] = {half[e], has_two[e] ? following : next_first};
    end

  // The first seed comes from the lowest engine with seeds left. The second is that
  // engine's next seed, else the first of the next engine with seeds left, else the first
  // of the next bucket.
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

  // Seeds taken from the current bucket per engine. A pair takes two seeds of the current
  // bucket while it has them, so the bucket runs out when at most two are left over all
  // engines, and the pair reaches into the next bucket when exactly one is left. These are
  // read from the flags directly rather than from the picks, which keeps them shallow.
  logic [1:0] taking [ENGINES];
  logic       current_done, current_single, next_done;

  always_comb begin
    int ones, twos, nexts;
    ones  = 0;
    twos  = 0;
    nexts = 0;
    for (int e = 0; e < ENGINES; e++) begin
      taking[e] = {pick_second_same[e], pick_first[e] ^ pick_second_same[e] | pick_second_other[e]};
      ones  += int'(just_one[e]);
      twos  += int'(just_two[e]);
      nexts += int'(has_next[e]);
    end
    current_done   = (has_two & ~just_two) == '0 && ((twos == 0 && ones <= 2) || (twos == 1 && ones == 0));
    current_single = (has_two & ~just_two) == '0 && twos == 0 && ones == 1;
    next_done      = nexts == 1 && (has_next & next_one) != '0;
  end

  // next walk state
  logic       staying, advancing, jumping;
  logic [6:0] current_left_next [ENGINES], next_left_next [ENGINES];
  logic [5:0] issued_next [ENGINES], issued_plus_next [ENGINES];
  logic [3:0] current_bucket_next, next_bucket_next;
  logic [3:0] third_next, fourth_next;
  logic       third_valid_next, fourth_valid_next;
  logic [BUCKETS-1:0] beyond_next;

  assign staying   = !loading && first_valid && !current_done;
  assign advancing = !loading && first_valid && current_done && !(current_single && next_done);
  assign jumping   = !loading && first_valid && current_done && current_single && next_done;

  always_comb begin
    current_left_next   = current_left;
    next_left_next      = next_left;
    issued_next         = issued;
    issued_plus_next    = issued_plus;
    current_bucket_next = current_bucket;
    next_bucket_next    = next_bucket;
    third_next          = third;
    fourth_next         = fourth;
    third_valid_next    = third_valid;
    fourth_valid_next   = fourth_valid;
    beyond_next         = beyond;
    if (loading) begin
      for (int e = 0; e < ENGINES; e++) begin
        current_left_next[e] = loaded[e][0];
        next_left_next[e]    = loaded[e][1];
        issued_next[e]       = '0;
        issued_plus_next[e]  = 6'd1;
      end
      current_bucket_next = load_bucket[0];
      next_bucket_next    = load_bucket[1];
      third_next          = load_bucket[2];
      fourth_next         = load_bucket[3];
      third_valid_next    = load_valid[2];
      fourth_valid_next   = load_valid[3];
      beyond_next         = load_beyond;
    end else if (staying) begin
      for (int e = 0; e < ENGINES; e++) begin
        current_left_next[e] = current_left[e] - 7'(taking[e]);
        issued_next[e]       = issued[e] + 6'(taking[e]);
        issued_plus_next[e]  = issued_plus[e] + 6'(taking[e]);
      end
    end else if (advancing) begin
      // the next bucket becomes the current one, less the seed it gave the pair
      for (int e = 0; e < ENGINES; e++) begin
        current_left_next[e] = next_left[e] - 7'(pick_second_next[e]);
        next_left_next[e]    = upcoming[e][0];
        issued_next[e]       = 6'(pick_second_next[e]);
        issued_plus_next[e]  = 6'(pick_second_next[e]) + 6'd1;
      end
      current_bucket_next = next_bucket;
      next_bucket_next    = third;
      third_next          = fourth;
      fourth_next         = beyond_first;
      third_valid_next    = fourth_valid;
      fourth_valid_next   = beyond != '0;
      beyond_next         = beyond_one;
    end else if (jumping) begin
      // the next bucket gave its only seed
      for (int e = 0; e < ENGINES; e++) begin
        current_left_next[e] = upcoming[e][0];
        next_left_next[e]    = upcoming[e][1];
        issued_next[e]       = '0;
        issued_plus_next[e]  = 6'd1;
      end
      current_bucket_next = third;
      next_bucket_next    = fourth;
      third_next          = beyond_first;
      fourth_next         = beyond_second;
      third_valid_next    = beyond != '0;
      fourth_valid_next   = beyond_one != '0;
      beyond_next         = beyond_two;
    end
  end

  // The counts are kept with flags for at least one, at least two, exactly one and exactly
  // two seeds left, which the picks read at once. Each case takes its flags from a short
  // source: compares of the registered counts for the seeds taken, or the per-bucket counts,
  // which stand unchanged from the cycle before the start to the publish.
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

  flags_t current_flags_next [ENGINES], next_flags_next [ENGINES];
  flags_t upcoming_flags [ENGINES][2];

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      upcoming_flags[e][0]  = flags_of(upcoming[e][0]);
      upcoming_flags[e][1]  = flags_of(upcoming[e][1]);
      current_flags_next[e] = '{some: has_one[e], many: has_two[e], one: just_one[e], two: just_two[e]};
      next_flags_next[e]    = '{some: has_next[e], many: 1'b0, one: next_one[e], two: 1'b0};
      if (loading) begin
        current_flags_next[e] = loaded_flags[e][0];
        next_flags_next[e]    = loaded_flags[e][1];
      end else if (staying) begin
        current_flags_next[e] = flags_less(current_left[e], taking[e]);
      end else if (advancing) begin
        current_flags_next[e] = flags_less(next_left[e], {1'b0, pick_second_next[e]});
        next_flags_next[e]    = upcoming_flags[e][0];
      end else if (jumping) begin
        current_flags_next[e] = upcoming_flags[e][0];
        next_flags_next[e]    = upcoming_flags[e][1];
      end
    end

  always_ff @(posedge clk) begin
    current_left   <= current_left_next;
    next_left      <= next_left_next;
    issued         <= issued_next;
    issued_plus    <= issued_plus_next;
    current_bucket <= current_bucket_next;
    next_bucket    <= next_bucket_next;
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
      total      <= 9'(count[0]) + 9'(count[1]) + 9'(count[2]) + 9'(count[3]);
    end
  end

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

  function automatic logic [ID_SPACE-1:0] id_mask(input spot_t [2:0] spots);
    logic [ID_SPACE-1:0] mask;
    for (int k = 0; k < ID_SPACE; k++)
      mask[k] = (spots[0].row[k / 16] & spots[0].column[k % 16]) | (spots[1].row[k / 16] & spots[1].column[k % 16])
              | (spots[2].row[k / 16] & spots[2].column[k % 16]);
    return mask;
  endfunction

  // Read stage: the first seed comes from port 0 of its engine, and the second from port 1
  // of the same engine or port 0 of another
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
      engine_seed_t second_seed;
      second_seed = read_first_from[e] ? seed_data[e][1] : seed_data[e][0];
      if (read_first_from[e])  first_entry  |= {seed_data[e][0].ids, seed_data[e][0].word[23:0]};
      if (read_second_from[e]) second_entry |= {second_seed.ids, second_seed.word[23:0]};
    end
  end

  // The hit IDs are decoded into rows and columns here. The store data come late in the cycle
  // (about 5 ns after the clock from a DP16KD without its output register), so the masks are
  // formed in the probe stage.
  spot_t [5:0] read_first_spots, read_second_spots;

  always_comb
    for (int i = 0; i < 6; i++) begin
      read_first_spots[i]  = spot_of(first_entry.ids[i]);
      read_second_spots[i] = spot_of(second_entry.ids[i]);
    end

  logic        probe_valid, probe_first_valid, probe_second_valid;
  entry_t      probe_first, probe_second;
  spot_t [5:0] first_spots, second_spots;

  always_ff @(posedge clk) begin
    if (rst) probe_valid <= 1'b0;
    else     probe_valid <= read_valid;
    probe_first_valid  <= read_valid && read_first_valid;
    probe_second_valid <= read_valid && read_second_valid;
    probe_first        <= first_entry;
    probe_second       <= second_entry;
    first_spots        <= read_first_spots;
    second_spots       <= read_second_spots;
  end

  // Probe stage: look each hit ID up in the used-hit map, which still lacks the pair in the
  // check stage, and compare the pair with that pair and with itself.

  function automatic logic [5:0] found_in(input hit_id_t [5:0] ids, input hit_id_t [5:0] set);
    logic [5:0] found;
    for (int i = 0; i < 6; i++) begin
      found[i] = 1'b0;
      for (int j = 0; j < 6; j++) found[i] |= ids[i] == set[j];
    end
    return found;
  endfunction

  // Any used axial hit rejects a seed, so the three axial IDs share one lookup through their
  // mask. The stereo IDs are looked up one by one, because two of them must be counted.
  logic [ID_SPACE-1:0] used, first_axial, second_axial, first_stereo, second_stereo;
  logic [5:0]          first_used, second_used;

  always_comb begin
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

  // The counts add the keeps by a selection among sums formed from the registers, so that no
  // carry chain follows the keeps.
  logic [5:0] filled_one, filled_two;
  logic [8:0] examined_one, examined_two;

  assign filled_one   = filled + 6'd1;
  assign filled_two   = filled + 6'd2;
  assign examined_one = examined + 9'd1;
  assign examined_two = examined + 9'd2;

  always_ff @(posedge clk)
    if (rst || start) begin
      kept_first  <= 1'b0;
      kept_second <= 1'b0;
      filled      <= '0;
      examined    <= '0;
    end else begin
      kept_first  <= keep_first;
      kept_second <= keep_second;
      filled      <= (keep_first && keep_second) ? filled_two : (keep_first || keep_second) ? filled_one : filled;
      examined    <= (examine_first && examine_second) ? examined_two
                   : (examine_first || examine_second) ? examined_one : examined;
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

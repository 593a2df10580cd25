// Merger testbench: one case per slot, the testbench plays the four engines' result interfaces
`timescale 1ns/1ps

module tb_merger;
  import seeder_pkg::*;

  localparam int MAX_CASES  = 256;
  localparam int FIRST_SLOT = 20;
  localparam int SPACING    = SLOT_CORE_CYCLES;
  localparam int FULL_PAIRS = MERGE_MAX / 2;

  // core cycles of the slot
  localparam int AGE_MERGE_FIRST = 108;
  localparam int AGE_FULL_LAST   = 149 - FULL_PAIRS;
  localparam int AGE_RESULT_MIN  = 105;
  localparam int AGE_PUBLISH     = 152;
  localparam int HOLD            = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic         merge_start;
  logic         publish;
  logic [4:0]   pair_limit;
  logic [6:0]   result_count  [ENGINES];
  logic [6:0]   result_bucket_count [ENGINES][16];
  logic [6:0]   result_bucket_count_ahead [ENGINES][16];
  logic         result_half   [ENGINES];
  logic [3:0]   result_bucket [ENGINES][STORE_MAX];
  logic [6:0]   result_rank   [ENGINES][STORE_MAX];
  logic [6:0]   seed_addr     [ENGINES][2];
  engine_seed_t seed_data     [ENGINES][2];
  logic [5:0]   accepted;
  logic [7:0]   left_out;
  seed_word_t   merged [SEEDS_MAX];

  seed_merger dut (
    .clk, .rst, .start(merge_start), .pair_limit, .publish,
    .count(result_count), .bucket_count(result_bucket_count), .bucket_count_ahead(result_bucket_count_ahead),
    .bucket(result_bucket), .rank(result_rank), .half(result_half),
    .seed_addr, .seed_data,
    .accepted, .left_out, .merged);

  // vectors
  int           cases;
  int           case_limit    [MAX_CASES];
  int           case_count    [MAX_CASES][ENGINES];
  bit           case_reported [MAX_CASES][ENGINES];
  engine_seed_t case_seed     [MAX_CASES][ENGINES][STORE_MAX];
  int           expect_kept   [MAX_CASES];
  int           expect_left   [MAX_CASES];
  seed_word_t   expect_word   [MAX_CASES][SEEDS_MAX];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", message);
  endtask

  task automatic bad_line(input int line_number, input string line);
    $fatal(1, "tb_merger: bad line %0d: %s", line_number, line);
  endtask

  task automatic load(input string path);
    int fd, fields, line_number, current, outs;
    int seen [ENGINES];
    string line, keyword;
    int a, b, c, d, i0, i1, i2, i3, i4, i5;
    logic [47:0] value;
    bit open_case;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_merger: cannot open %s", path);
    cases = 0;
    line_number = 0;
    open_case = 0;
    current = -1;
    outs = 0;
    while ($fgets(line, fd)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%s", keyword);
      if (keyword == "case") begin
        fields = $sscanf(line, "case %d %d", a, b);
        if (fields != 2 || open_case || a != cases || cases == MAX_CASES || b < 1 || b > FULL_PAIRS)
          bad_line(line_number, line);
        current = cases;
        cases++;
        open_case = 1;
        outs = 0;
        case_limit[current] = b;
        expect_kept[current] = -1;
        for (int e = 0; e < ENGINES; e++) begin
          case_count[current][e] = -1;
          seen[e] = 0;
        end
        for (int k = 0; k < SEEDS_MAX; k++) expect_word[current][k] = '0;
      end else if (keyword == "engine") begin
        fields = $sscanf(line, "engine %d %d %d", a, b, c);
        if (fields != 3 || !open_case || a >= ENGINES || b > STORE_MAX || c > 1 || case_count[current][a] >= 0)
          bad_line(line_number, line);
        case_count[current][a] = b;
        case_reported[current][a] = c != 0;
      end else if (keyword == "seed") begin
        fields = $sscanf(line, "seed %d %d %d %d %d %d %d %d %d %h", a, b, c, i0, i1, i2, i3, i4, i5, value);
        if (fields != 10 || !open_case || a >= ENGINES || case_count[current][a] < 0
            || b != seen[a] || b >= case_count[current][a] || c > 15)
          bad_line(line_number, line);
        case_seed[current][a][b].bucket = 4'(c);
        case_seed[current][a][b].ids    = {8'(i5), 8'(i4), 8'(i3), 8'(i2), 8'(i1), 8'(i0)};
        case_seed[current][a][b].word   = value;
        seen[a]++;
      end else if (keyword == "expect") begin
        fields = $sscanf(line, "expect %d %d", a, b);
        if (fields != 2 || !open_case || a > SEEDS_MAX)
          bad_line(line_number, line);
        expect_kept[current] = a;
        expect_left[current] = b;
      end else if (keyword == "out") begin
        fields = $sscanf(line, "out %d %d %d %d %d %d %d %h", a, i0, i1, i2, i3, i4, i5, value);
        if (fields != 8 || !open_case || a != outs || a >= SEEDS_MAX)
          bad_line(line_number, line);
        expect_word[current][a] = value;
        outs++;
      end else if (keyword == "end") begin
        if (!open_case || expect_kept[current] != outs)
          bad_line(line_number, line);
        for (int e = 0; e < ENGINES; e++)
          if (case_count[current][e] < 0 || seen[e] != case_count[current][e])
            $fatal(1, "tb_merger: case %0d engine %0d incomplete at line %0d", current, e, line_number);
        open_case = 0;
      end else begin
        $fatal(1, "tb_merger: unknown line %0d: %s", line_number, line);
      end
    end
    $fclose(fd);
    if (open_case) $fatal(1, "tb_merger: last case has no end line");
    if (cases == 0) $fatal(1, "tb_merger: no cases in %s", path);
  endtask

  // schedule of every case: merge start as the sequencer gives it for the pair limit,
  // engine results a few cycles ahead of it
  int start_age  [MAX_CASES];
  int result_age [MAX_CASES][ENGINES];

  function automatic int bucket_members(input int index, input int e, input int b);
    int members = 0;
    for (int k = 0; k < case_count[index][e]; k++) members += int'(case_seed[index][e][k].bucket == 4'(b));
    return members;
  endfunction

  // rank of a seed in its bucket, as the store gives it
  function automatic int rank_of(input int index, input int e, input int k);
    int earlier = 0;
    for (int j = 0; j < k; j++) earlier += int'(case_seed[index][e][j].bucket == case_seed[index][e][k].bucket);
    return earlier;
  endfunction

  function automatic int slot_start(input int index);
    return FIRST_SLOT + index * SPACING;
  endfunction

  task automatic plan();
    int earliest;
    for (int n = 0; n < cases; n++) begin
      start_age[n] = (case_limit[n] < FULL_PAIRS) ? 149 - case_limit[n]
                                                  : $urandom_range(AGE_FULL_LAST, AGE_MERGE_FIRST);
      earliest = (start_age[n] - 6 > AGE_RESULT_MIN) ? start_age[n] - 6 : AGE_RESULT_MIN;
      for (int e = 0; e < ENGINES; e++) result_age[n][e] = $urandom_range(start_age[n] - 1, earliest);
    end
  endtask

  // Reads outside the allowed time return noise with real hit IDs, so that a merger using
  // it sees clashes and accepts words that the model never made. The noise words are kept
  // to name such a read when one turns up in the output.
  int noise_cycle [seed_word_t];

  function automatic engine_seed_t noise(input int at);
    engine_seed_t seed;
    seed.bucket = 4'($urandom);
    for (int i = 0; i < 6; i++) seed.ids[i] = 8'($urandom_range(HITS_MAX - 1));
    seed.word = {seed.ids[0], seed.ids[1], seed.ids[2], 24'($urandom)};
    noise_cycle[seed.word] = at;
    return seed;
  endfunction

  // The case whose merge may read the stores in this cycle: from the merge start to two
  // cycles before the record, so that the data of the last read arrives by the last check.
  function automatic int reading_case(input int at);
    for (int n = 0; n < cases; n++)
      if (at >= slot_start(n) + start_age[n] && at <= slot_start(n) + AGE_PUBLISH - 2) return n;
    return -1;
  endfunction

  // engines
  int cycle = 0;

  always @(posedge clk) begin
    int next, reader;
    cycle <= cycle + 1;
    next = cycle + 1;

    merge_start <= 1'b0;
    publish     <= 1'b0;
    pair_limit  <= 5'($urandom_range(31));
    for (int n = 0; n < cases; n++) begin
      if (next == slot_start(n) + start_age[n]) begin
        merge_start <= 1'b1;
        pair_limit  <= 5'(case_limit[n]);
      end
      if (next == slot_start(n) + AGE_PUBLISH) publish <= 1'b1;
    end

    // A result changes the engine's counts, half and buckets. An engine without a result
    // keeps showing its last one up to two cycles before the merge start. From the cycle
    // before the start to the record it shows counts of zero, which the core must give the
    // merger by then, and noise elsewhere. A merger that takes the counts earlier sees the
    // stale ones.
    for (int e = 0; e < ENGINES; e++) begin
      int fresh, fresh_ahead;
      bit gated, gated_ahead;
      fresh = -1;
      gated = 0;
      fresh_ahead = -1;
      gated_ahead = 0;
      for (int n = 0; n < cases; n++) begin
        if (case_reported[n][e] && next == slot_start(n) + result_age[n][e]) fresh = n;
        if (!case_reported[n][e] && next >= slot_start(n) + start_age[n] - 1 && next <= slot_start(n) + AGE_PUBLISH)
          gated = 1;
        if (case_reported[n][e] && next + 1 == slot_start(n) + result_age[n][e]) fresh_ahead = n;
        if (!case_reported[n][e] && next + 1 >= slot_start(n) + start_age[n] - 1 && next + 1 <= slot_start(n) + AGE_PUBLISH)
          gated_ahead = 1;
      end
      // the per-bucket counts one cycle ahead
      for (int b = 0; b < 16; b++)
        if (gated_ahead)            result_bucket_count_ahead[e][b] <= '0;
        else if (fresh_ahead >= 0)  result_bucket_count_ahead[e][b] <= 7'(bucket_members(fresh_ahead, e, b));
      if (gated) begin
        result_count[e] <= '0;
        for (int b = 0; b < 16; b++) result_bucket_count[e][b] <= '0;
        result_half[e]  <= 1'($urandom);
        for (int k = 0; k < STORE_MAX; k++) result_bucket[e][k] <= 4'($urandom);
        for (int k = 0; k < STORE_MAX; k++) result_rank[e][k] <= 7'($urandom);
      end else if (fresh >= 0) begin
        result_count[e] <= 7'(case_count[fresh][e]);
        for (int b = 0; b < 16; b++) result_bucket_count[e][b] <= 7'(bucket_members(fresh, e, b));
        result_half[e]  <= 1'((fresh + e) % 2);
        for (int k = 0; k < STORE_MAX; k++)
          result_bucket[e][k] <= (k < case_count[fresh][e]) ? case_seed[fresh][e][k].bucket : 4'($urandom);
        // a position the event did not fill carries rank 64 or more
        for (int k = 0; k < STORE_MAX; k++)
          result_rank[e][k] <= (k < case_count[fresh][e]) ? 7'(rank_of(fresh, e, k)) : 7'(64 + $urandom_range(63));
      end
    end

    // store reads: the case's seed only inside its read time, from its half and below its count
    reader = reading_case(cycle);
    for (int e = 0; e < ENGINES; e++)
      for (int p = 0; p < 2; p++)
        if (reader >= 0 && case_reported[reader][e] && seed_addr[e][p][6] == 1'((reader + e) % 2)
            && int'(seed_addr[e][p][5:0]) < case_count[reader][e])
          seed_data[e][p] <= case_seed[reader][e][seed_addr[e][p][5:0]];
        else
          seed_data[e][p] <= noise(cycle);
  end

  // outputs: published with the record strobe and held through the record's hold time
  int checked = 0;
  bit case_failed [MAX_CASES];

  task automatic compare(input int index);
    int errors_before = errors;
    if (int'(accepted) != expect_kept[index])
      fail($sformatf("case %0d cycle %0d: %0d seeds accepted, model %0d", index, cycle, accepted,
                     expect_kept[index]));
    if (int'(left_out) != expect_left[index])
      fail($sformatf("case %0d cycle %0d: %0d seeds left out, model %0d", index, cycle, left_out,
                     expect_left[index]));
    for (int k = 0; k < SEEDS_MAX; k++)
      if (merged[k] !== expect_word[index][k]) begin
        if (noise_cycle.exists(merged[k]))
          fail($sformatf("case %0d seed %0d: %012h was read outside the merge time, half or count, in cycle %0d (merge start %0d, publish %0d)",
                         index, k, merged[k], noise_cycle[merged[k]], slot_start(index) + start_age[index],
                         slot_start(index) + AGE_PUBLISH));
        else
          fail($sformatf("case %0d cycle %0d seed %0d: %012h, model %012h", index, cycle, k, merged[k],
                         expect_word[index][k]));
      end
    if (errors != errors_before) case_failed[index] = 1'b1;
  endtask

  always @(negedge clk)
    if (!rst)
      for (int n = 0; n < cases; n++) begin
        if (cycle > slot_start(n) + AGE_PUBLISH && cycle <= slot_start(n) + AGE_PUBLISH + HOLD + 1)
          compare(n);
        if (cycle == slot_start(n) + AGE_PUBLISH + HOLD + 1) checked++;
      end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "tb_merger: no +vectors= given");
    load(path);
    plan();
    for (int e = 0; e < ENGINES; e++) begin
      result_count[e] = '0;
      result_half[e]  = 1'b0;
      for (int b = 0; b < 16; b++) result_bucket_count[e][b] = '0;
      for (int b = 0; b < 16; b++) result_bucket_count_ahead[e][b] = '0;
      for (int k = 0; k < STORE_MAX; k++) result_bucket[e][k] = '0;
      for (int k = 0; k < STORE_MAX; k++) result_rank[e][k] = 7'd64;
    end
    merge_start = 1'b0;
    publish     = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == slot_start(cases) + AGE_PUBLISH + HOLD + 10);
    if (checked != cases) fail($sformatf("%0d cases checked of %0d", checked, cases));
    if (errors != 0) begin
      string failed = "";
      for (int n = 0; n < cases; n++) if (case_failed[n]) failed = {failed, $sformatf(" %0d", n)};
      $display("tb_merger: cases that differ:%s", failed);
      $fatal(1, "tb_merger: FAIL, %0d mismatches over %0d cases", errors, cases);
    end
    $display("tb_merger: PASS, %0d cases match the model", cases);
    $finish;
  end

endmodule

// Seed store and merger bench: four stores fill from the vector seed lists, the merger reads
// them, and the next case fills while the merge of the last one runs.
`timescale 1ns/1ps

module tb_store;
  import seeder_pkg::*;

  parameter int VARIANT = 0;

  localparam int L         = line_units(VARIANT);
  localparam int MAX_CASES = 128;
  localparam int MAX_SEEDS = 400;
  localparam int PAIRS     = MERGE_MAX / 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // vectors
  int           cases;
  int           case_limit  [MAX_CASES];
  bit           case_ready  [MAX_CASES][ENGINES];
  int           case_total  [MAX_CASES][ENGINES];
  int           case_over   [MAX_CASES][ENGINES];
  engine_seed_t case_seed   [MAX_CASES][ENGINES][MAX_SEEDS];
  int           expect_kept [MAX_CASES];
  int           expect_left [MAX_CASES];
  seed_word_t   expect_word [MAX_CASES][SEEDS_MAX];

  int errors = 0;
  int checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", message);
  endtask

  task automatic load(input string path);
    int fd, fields, line_number, current, outs, engine, seen;
    string line, keyword, variant;
    int a, b, c, d, i0, i1, i2, i3, i4, i5;
    logic [47:0] value;
    bit open_case;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_store: cannot open %s", path);
    cases = 0;
    line_number = 0;
    open_case = 0;
    current = -1;
    engine = -1;
    seen = 0;
    outs = 0;
    while ($fgets(line, fd)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%s", keyword);
      if (keyword == "case") begin
        fields = $sscanf(line, "case %d %s %d", a, variant, b);
        if (fields != 3 || open_case || a != cases || cases == MAX_CASES || b < 1 || b > 31
            || variant != (VARIANT != 0 ? "B" : "A"))
          $fatal(1, "tb_store: bad line %0d: %s", line_number, line);
        current = cases;
        cases++;
        open_case = 1;
        outs = 0;
        engine = -1;
        case_limit[current] = b;
        expect_kept[current] = -1;
        for (int e = 0; e < ENGINES; e++) case_total[current][e] = -1;
        for (int k = 0; k < SEEDS_MAX; k++) expect_word[current][k] = '0;
      end else if (keyword == "engine") begin
        fields = $sscanf(line, "engine %d %d %d %d", a, b, c, d);
        if (fields != 4 || !open_case || a != engine + 1 || a >= ENGINES || c > MAX_SEEDS
            || (engine >= 0 && seen != case_total[current][engine]))
          $fatal(1, "tb_store: bad line %0d: %s", line_number, line);
        engine = a;
        seen = 0;
        case_ready[current][a] = b != 0;
        case_total[current][a] = c;
        case_over[current][a]  = d;
      end else if (keyword == "seed") begin
        fields = $sscanf(line, "seed %d %d %d %d %d %d %d %h", a, i0, i1, i2, i3, i4, i5, value);
        if (fields != 8 || !open_case || engine < 0 || seen >= case_total[current][engine])
          $fatal(1, "tb_store: bad line %0d: %s", line_number, line);
        case_seed[current][engine][seen].bucket = 4'(a);
        case_seed[current][engine][seen].ids    = {8'(i5), 8'(i4), 8'(i3), 8'(i2), 8'(i1), 8'(i0)};
        case_seed[current][engine][seen].word   = value;
        seen++;
      end else if (keyword == "expect") begin
        fields = $sscanf(line, "expect %d %d", a, b);
        if (fields != 2 || !open_case)
          $fatal(1, "tb_store: bad line %0d: %s", line_number, line);
        expect_kept[current] = a;
        expect_left[current] = b;
      end else if (keyword == "out") begin
        fields = $sscanf(line, "out %d %h", a, value);
        if (fields != 2 || !open_case || a != outs || a >= SEEDS_MAX)
          $fatal(1, "tb_store: bad line %0d: %s", line_number, line);
        expect_word[current][a] = value;
        outs++;
      end else if (keyword == "end") begin
        if (!open_case || expect_kept[current] != outs || engine != ENGINES - 1
            || seen != case_total[current][engine])
          $fatal(1, "tb_store: bad line %0d: %s", line_number, line);
        open_case = 0;
      end else begin
        $fatal(1, "tb_store: unknown line %0d: %s", line_number, line);
      end
    end
    $fclose(fd);
    if (open_case) $fatal(1, "tb_store: last case has no end line");
    if (cases == 0) $fatal(1, "tb_store: no cases in %s", path);
  endtask

  // stores
  logic          open, close;
  logic [L-1:0]  seed_valid [ENGINES];
  engine_seed_t  seed [ENGINES][L];
  logic          result_valid [ENGINES];
  logic [6:0]    result_count [ENGINES];
  logic          result_half [ENGINES];
  logic [3:0]    result_bucket [ENGINES][STORE_MAX];
  logic [6:0]    result_rank [ENGINES][STORE_MAX];
  logic [6:0]    result_bucket_count [ENGINES][BUCKETS];
  logic          result_next [ENGINES];
  logic [6:0]    result_next_bucket_count [ENGINES][BUCKETS];
  logic [7:0]    result_overflow [ENGINES];
  logic [6:0]    seed_addr [ENGINES][2];
  engine_seed_t  seed_data [ENGINES][2];

  for (genvar e = 0; e < ENGINES; e++) begin : store
    engine_seed_store #(.VARIANT(VARIANT)) unit (
      .clk, .rst, .open, .close,
      .seed_valid(seed_valid[e]), .seed(seed[e]),
      .result_valid(result_valid[e]), .result_count(result_count[e]), .result_half(result_half[e]),
      .result_bucket(result_bucket[e]), .result_rank(result_rank[e]),
      .result_bucket_count(result_bucket_count[e]),
      .result_next(result_next[e]), .result_next_bucket_count(result_next_bucket_count[e]),
      .result_overflow(result_overflow[e]),
      .seed_addr(seed_addr[e]), .seed_data(seed_data[e]));
  end

  // merger, with the engines that have not reported masked as core_top does
  logic         start, publish;
  logic [4:0]   pair_limit;
  logic [6:0]   count [ENGINES];
  logic [6:0]   bucket_count [ENGINES][BUCKETS], bucket_count_ahead [ENGINES][BUCKETS];
  logic         ready [ENGINES];
  logic [5:0]   accepted;
  logic [7:0]   left_out;
  seed_word_t   merged [SEEDS_MAX];

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      count[e] = ready[e] ? result_count[e] : '0;
      for (int b = 0; b < BUCKETS; b++) begin
        bucket_count[e][b]       = ready[e] ? result_bucket_count[e][b] : '0;
        bucket_count_ahead[e][b] = !ready[e] ? '0 : result_next[e] ? result_next_bucket_count[e][b] : result_bucket_count[e][b];
      end
    end

  seed_merger merger (
    .clk, .rst, .start, .pair_limit, .publish,
    .count, .bucket_count, .bucket_count_ahead, .bucket(result_bucket), .rank(result_rank), .half(result_half),
    .seed_addr, .seed_data,
    .accepted, .left_out, .merged);

  // feed one case into the stores: each cycle a random set of units delivers the next seeds
  task automatic fill(input int index);
    int next [ENGINES];
    bit more;
    for (int e = 0; e < ENGINES; e++) next[e] = 0;
    open <= 1'b1;
    @(posedge clk);
    open <= 1'b0;
    do begin
      more = 0;
      for (int e = 0; e < ENGINES; e++) begin
        logic [L-1:0] valid;
        valid = L'($urandom);
        if ($urandom_range(3) == 0) valid = '1;
        for (int u = 0; u < L; u++) begin
          seed[e][u] <= engine_seed_t'({$urandom, $urandom, $urandom, $urandom});
          if (valid[u] && next[e] < case_total[index][e]) begin
            seed[e][u] <= case_seed[index][e][next[e]];
            next[e]++;
          end else begin
            valid[u] = 1'b0;
          end
        end
        seed_valid[e] <= valid;
        if (next[e] < case_total[index][e]) more = 1;
      end
      @(posedge clk);
    end while (more);
    for (int e = 0; e < ENGINES; e++) seed_valid[e] <= '0;
  endtask

  task automatic check_store(input int index);
    for (int e = 0; e < ENGINES; e++) begin
      int stored;
      stored = case_total[index][e] < STORE_MAX ? case_total[index][e] : STORE_MAX;
      if (int'(result_count[e]) != stored)
        fail($sformatf("case %0d engine %0d: count %0d, expected %0d", index, e, result_count[e], stored));
      if (int'(result_overflow[e]) != case_over[index][e])
        fail($sformatf("case %0d engine %0d: overflow %0d, expected %0d", index, e, result_overflow[e],
                       case_over[index][e]));
      for (int b = 0; b < BUCKETS; b++) begin
        int n;
        n = 0;
        for (int i = 0; i < stored; i++) n += int'(case_seed[index][e][i].bucket == 4'(b));
        if (int'(result_bucket_count[e][b]) != n)
          fail($sformatf("case %0d engine %0d: bucket %0d count %0d, expected %0d", index, e, b,
                         result_bucket_count[e][b], n));
      end
      for (int i = 0; i < stored; i++)
        if (result_bucket[e][i] != case_seed[index][e][i].bucket)
          fail($sformatf("case %0d engine %0d: bucket of seed %0d", index, e, i));
    end
  endtask

  task automatic check_merge(input int index);
    if (int'(accepted) != expect_kept[index])
      fail($sformatf("case %0d: accepted %0d, expected %0d", index, accepted, expect_kept[index]));
    if (int'(left_out) != expect_left[index])
      fail($sformatf("case %0d: left out %0d, expected %0d", index, left_out, expect_left[index]));
    for (int k = 0; k < SEEDS_MAX; k++)
      if (merged[k] != expect_word[index][k])
        fail($sformatf("case %0d: word %0d %012h, expected %012h", index, k, merged[k], expect_word[index][k]));
    checked++;
  endtask

  // close the case being filled, then merge it while the next one fills
  task automatic merge_case(input int index);
    int limit, wait_cycles;
    limit = case_limit[index];
    wait_cycles = $urandom_range(0, 2);
    repeat (wait_cycles) @(posedge clk);
    check_store(index);
    start      <= 1'b1;
    pair_limit <= 5'(limit);
    @(posedge clk);
    start      <= 1'b0;
    pair_limit <= 5'($urandom);
    repeat ((limit < PAIRS ? limit : PAIRS) + 2) @(posedge clk);
    publish <= 1'b1;
    @(posedge clk);
    publish <= 1'b0;
    @(posedge clk);
    check_merge(index);
  endtask

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "tb_store: no +vectors= given");
    load(path);
    open = 1'b0;
    close = 1'b0;
    start = 1'b0;
    publish = 1'b0;
    pair_limit = '0;
    for (int e = 0; e < ENGINES; e++) begin
      seed_valid[e] = '0;
      ready[e] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    fill(0);
    for (int index = 0; index < cases; index++) begin
      // the mask stands from the cycle of the results, as the engines' readiness does
      for (int e = 0; e < ENGINES; e++) ready[e] = case_ready[index][e];
      close <= 1'b1;
      @(posedge clk);
      close <= 1'b0;
      @(posedge clk);
      // the next case fills beside this merge; its close waits for the publish
      fork
        merge_case(index);
        if (index + 1 < cases) fill(index + 1);
      join
    end

    $display("tb_store: variant %s, %0d cases, %0d checked, %0d mismatches", VARIANT != 0 ? "B" : "A",
             cases, checked, errors);
    if (errors == 0 && checked == cases) $display("tb_store: PASS");
    else $display("tb_store: FAIL");
    $finish;
  end

  // a result must not change while the merger may read it
  always @(posedge clk)
    if (!rst && start)
      for (int e = 0; e < ENGINES; e++)
        if (result_valid[e]) $error("tb_store: engine %0d reports in the start cycle", e);

endmodule

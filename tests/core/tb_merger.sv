// Merger testbench: one case per slot, engine lists held only while the merger may read them
`timescale 1ns/1ps

module tb_merger;
  import seeder_pkg::*;

  localparam int MAX_CASES   = 512;
  localparam int FIRST_START = 20;
  localparam int SPACING     = SLOT_CORE_CYCLES;
  // engine lists are read up to start + 15, the result is published at start + 19, a cycle
  // after the last check, is out from start + 20 and must hold for 40 cycles
  localparam int LAST_READ   = 15;
  localparam int RESULT_AT   = 20;
  localparam int HOLD        = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic         start;
  logic         publish;
  logic [4:0]   pair_limit;
  logic [4:0]   count [ENGINES];
  engine_seed_t seeds [ENGINES][RANK_MAX];
  logic [5:0]   accepted;
  logic [7:0]   left_out;
  seed_word_t   merged [SEEDS_MAX];

  seed_merger dut (.*);

  // vectors
  int           cases;
  int           case_count  [MAX_CASES][ENGINES];
  engine_seed_t case_seed   [MAX_CASES][ENGINES][RANK_MAX];
  int           expect_kept [MAX_CASES];
  int           expect_left [MAX_CASES];
  seed_word_t   expect_word [MAX_CASES][SEEDS_MAX];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", message);
  endtask

  task automatic load(input string path);
    int fd, fields, line_number, current, outs;
    int seen [ENGINES];
    string line, keyword;
    int a, b, i0, i1, i2, i3, i4, i5;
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
        fields = $sscanf(line, "case %d", a);
        if (fields != 1 || open_case || a != cases || cases == MAX_CASES)
          $fatal(1, "tb_merger: bad line %0d: %s", line_number, line);
        current = cases;
        cases++;
        open_case = 1;
        outs = 0;
        expect_kept[current] = -1;
        for (int e = 0; e < ENGINES; e++) begin
          case_count[current][e] = -1;
          seen[e] = 0;
          for (int k = 0; k < RANK_MAX; k++) case_seed[current][e][k] = '0;
        end
        for (int k = 0; k < SEEDS_MAX; k++) expect_word[current][k] = '0;
      end else if (keyword == "engine") begin
        fields = $sscanf(line, "engine %d %d", a, b);
        if (fields != 2 || !open_case || a >= ENGINES || b > RANK_MAX)
          $fatal(1, "tb_merger: bad line %0d: %s", line_number, line);
        case_count[current][a] = b;
      end else if (keyword == "seed") begin
        fields = $sscanf(line, "seed %d %d %d %d %d %d %d %d %h", a, b, i0, i1, i2, i3, i4, i5, value);
        if (fields != 9 || !open_case || a >= ENGINES || case_count[current][a] < 0
            || seen[a] >= case_count[current][a])
          $fatal(1, "tb_merger: bad line %0d: %s", line_number, line);
        case_seed[current][a][seen[a]].bucket = 4'(b);
        case_seed[current][a][seen[a]].ids    = {8'(i5), 8'(i4), 8'(i3), 8'(i2), 8'(i1), 8'(i0)};
        case_seed[current][a][seen[a]].word   = value;
        seen[a]++;
      end else if (keyword == "expect") begin
        fields = $sscanf(line, "expect %d %d", a, b);
        if (fields != 2 || !open_case)
          $fatal(1, "tb_merger: bad line %0d: %s", line_number, line);
        expect_kept[current] = a;
        expect_left[current] = b;
      end else if (keyword == "out") begin
        fields = $sscanf(line, "out %d %h", a, value);
        if (fields != 2 || !open_case || a != outs || a >= SEEDS_MAX)
          $fatal(1, "tb_merger: bad line %0d: %s", line_number, line);
        expect_word[current][a] = value;
        outs++;
      end else if (keyword == "end") begin
        if (!open_case || expect_kept[current] != outs)
          $fatal(1, "tb_merger: bad line %0d: %s", line_number, line);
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

  // drive: lists valid from the start cycle to the last read, scrambled otherwise
  int cycle = 0;

  always @(posedge clk) begin
    int index, offset;
    cycle <= cycle + 1;
    start <= 1'b0;
    publish <= 1'b0;
    pair_limit <= 5'($urandom_range(31));
    index  = (cycle + 1 - FIRST_START) / SPACING;
    offset = (cycle + 1 - FIRST_START) % SPACING;
    if (cycle + 1 >= FIRST_START && index < cases && offset == RESULT_AT - 1) publish <= 1'b1;
    if (cycle + 1 >= FIRST_START && index < cases && offset == 0) pair_limit <= 5'd16;
    if (cycle + 1 >= FIRST_START && index < cases && offset <= LAST_READ) begin
      if (offset == 0) start <= 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        count[e] <= 5'(case_count[index][e]);
        for (int k = 0; k < RANK_MAX; k++) seeds[e][k] <= case_seed[index][e][k];
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        count[e] <= 5'($urandom_range(16));
        for (int k = 0; k < RANK_MAX; k++)
          seeds[e][k] <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  int checked = 0;

  task automatic compare(input int index, input string when);
    if (int'(accepted) != expect_kept[index] || int'(left_out) != expect_left[index])
      fail($sformatf("case %0d %s: %0d seeds, %0d left out; model %0d, %0d", index, when, accepted,
                     left_out, expect_kept[index], expect_left[index]));
    for (int k = 0; k < SEEDS_MAX; k++)
      if (merged[k] !== expect_word[index][k])
        fail($sformatf("case %0d %s seed %0d: %012h, model %012h", index, when, k, merged[k],
                       expect_word[index][k]));
  endtask

  always @(negedge clk) begin
    int index, offset;
    if (!rst && cycle >= FIRST_START) begin
      index  = (cycle - FIRST_START) / SPACING;
      offset = (cycle - FIRST_START) % SPACING;
      if (index < cases && offset == RESULT_AT) begin
        compare(index, "at the record");
        checked++;
      end
      if (index >= 1 && index <= cases && offset == RESULT_AT + HOLD - SPACING)
        compare(index - 1, "40 cycles on");
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "tb_merger: no +vectors= given");
    load(path);
    start = 1'b0;
    publish = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == FIRST_START + cases * SPACING + 20);
    if (checked != cases) fail($sformatf("%0d cases checked of %0d", checked, cases));
    if (errors != 0) $fatal(1, "tb_merger: FAIL, %0d mismatches over %0d cases", errors, cases);
    $display("tb_merger: PASS, %0d cases match the model", cases);
    $finish;
  end

endmodule

// Stand-in for seeding_engine in the core testbench: plays the model's stored seeds and counts
module seeding_engine import seeder_pkg::*; #(
  parameter int VARIANT = 0, parameter int ENGINE = 0, parameter string TABLE_PATH = "rtl/tables/drift_layer"
) (
  input  logic clk, rst,
  input  logic bin_open, input logic [1:0] bin_space,
  input  logic [5:0] wr_valid, input hit_id_t wr_id [6], input logic [5:0] wr_cell [6], input logic [10:0] wr_drift [6],
  input  logic test_start, input logic [1:0] test_space,
  output logic result_valid,
  output logic [6:0] result_count,
  output logic result_half,
  output logic [3:0] result_bucket [STORE_MAX],
  output logic [6:0] result_rank [STORE_MAX],
  output logic [6:0] result_bucket_count [16],
  output logic result_next,
  output logic [6:0] result_next_bucket_count [16],
  output engine_counts_t result_counts,
  input  logic [6:0] seed_addr [2],
  output engine_seed_t seed_data [2],
  input  logic table_we, input logic [2:0] table_layer, input logic [10:0] table_addr, input logic [4:0] table_data);

  localparam int MAX_EVENTS = 256;
  // The core opens the bins at core cycle 24 and starts the test at 73. The vectors give the
  // core cycle of each result, 123 (10 cycles after test cycle 39, the latest the interface
  // allows) or a later one that misses the merge.
  localparam int TEST_AFTER_OPEN = 49;
  localparam int TEST_AGE = 73;
  localparam int TEST_END_AGE = TEST_AGE + 1 + 39;

  int             events;
  int             event_count  [MAX_EVENTS];
  int             event_age    [MAX_EVENTS];
  engine_counts_t event_counts [MAX_EVENTS];
  engine_seed_t   event_seeds  [MAX_EVENTS][STORE_MAX];

  // router writes expected by this engine: window cycle, hit ID, cell, drift time
  localparam int MAX_WRITES = 32768;
  int writes;
  int write_first [MAX_EVENTS][6];
  int write_count [MAX_EVENTS][6];
  int write_field [MAX_WRITES][4];

  // read this engine's lines, check the layout of every line it does not use
  initial begin
    string path, line, keyword;
    int fd, fields, line_number, seen;
    int a, b, c0, c1, c2, c3, c4, c5, c6, i0, i1, i2, i3, i4, i5;
    logic [47:0] value;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "seeding_engine stand-in: no +vectors= given");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "seeding_engine stand-in: cannot open %s", path);
    events = 0;
    writes = 0;
    line_number = 0;
    seen = 0;
    while ($fgets(line, fd)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%s", keyword);
      if (keyword == "event") begin
        if (events == MAX_EVENTS) $fatal(1, "seeding_engine stand-in: too many events");
        if (events > 0 && seen != event_count[events-1])
          $fatal(1, "seeding_engine stand-in: event %0d has %0d of %0d seeds", events - 1, seen, event_count[events-1]);
        events++;
        event_count[events-1] = -1;
        seen = 0;
        for (int layer = 0; layer < 6; layer++) begin
          write_first[events-1][layer] = -1;
          write_count[events-1][layer] = 0;
        end
        for (int k = 0; k < STORE_MAX; k++) event_seeds[events-1][k] = '0;
      end else if (keyword == "engine") begin
        fields = $sscanf(line, "engine %d %d %d %d %d %d %d %d %d", a, b, c0, c1, c2, c3, c4, c5, c6);
        if (fields != 9 || events == 0 || b > STORE_MAX || c6 <= TEST_END_AGE)
          $fatal(1, "seeding_engine stand-in: bad line %0d: %s", line_number, line);
        if (a == ENGINE) begin
          event_count[events-1]  = b;
          event_age[events-1]    = c6;
          event_counts[events-1] = '{bin_overflow: 8'(c0), middle_overflow: 8'(c1),
                                     pair_overflow: 8'(c2), queue_overflow: 8'(c3),
                                     line_overflow: 8'(c4), store_overflow: 8'(c5)};
        end
      end else if (keyword == "eseed") begin
        fields = $sscanf(line, "eseed %d %d %d %d %d %d %d %d %d %h", a, b, c0, i0, i1, i2, i3, i4, i5, value);
        if (fields != 10 || events == 0 || c0 > 15)
          $fatal(1, "seeding_engine stand-in: bad line %0d: %s", line_number, line);
        if (a == ENGINE) begin
          if (b != seen || seen >= event_count[events-1])
            $fatal(1, "seeding_engine stand-in: seed out of order or beyond the count at line %0d", line_number);
          event_seeds[events-1][seen] = '{bucket: 4'(c0),
                                          ids: {8'(i5), 8'(i4), 8'(i3), 8'(i2), 8'(i1), 8'(i0)},
                                          word: value};
          seen++;
        end
      end else if (keyword == "ewrite") begin
        fields = $sscanf(line, "ewrite %d %d %d %d %d %d", a, b, c0, c1, c2, c3);
        if (fields != 6 || events == 0 || b > 5 || writes == MAX_WRITES)
          $fatal(1, "seeding_engine stand-in: bad line %0d: %s", line_number, line);
        if (a == ENGINE) begin
          if (write_first[events-1][b] < 0) write_first[events-1][b] = writes;
          else if (write_first[events-1][b] + write_count[events-1][b] != writes)
            $fatal(1, "seeding_engine stand-in: writes of one layer not together, line %0d", line_number);
          write_count[events-1][b]++;
          write_field[writes] = '{c0, c1, c2, c3};
          writes++;
        end
      end else if (!(keyword == "status" || keyword == "hit" || keyword == "expect"
                     || keyword == "out" || keyword == "end")) begin
        $fatal(1, "seeding_engine stand-in: unknown line %0d: %s", line_number, line);
      end
    end
    $fclose(fd);
    for (int i = 0; i < events; i++)
      if (event_count[i] < 0) $fatal(1, "seeding_engine stand-in: event %0d has no engine %0d line", i, ENGINE);
    if (seen != event_count[events-1])
      $fatal(1, "seeding_engine stand-in: last event has %0d of %0d seeds", seen, event_count[events-1]);
  end

  // every write in its model window cycle and order, test start 49 cycles after the bins open
  int now = 0;
  int opened = 0;
  int open_time  [MAX_EVENTS];
  int open_space [MAX_EVENTS];
  int seen_writes [MAX_EVENTS][6];
  int started = 0;
  int tests = 0;
  int due [$];

  task automatic write_error(input string message);
    $fatal(1, "seeding_engine stand-in %0d: %s", ENGINE, message);
  endtask

  always_ff @(posedge clk) begin
    int index, window, position;
    if (!rst) begin
      if (bin_open) begin
        if (opened >= events) write_error("more bin openings than events");
        opened <= opened + 1;
        open_time[opened]  <= now;
        open_space[opened] <= int'(bin_space);
        for (int layer = 0; layer < 6; layer++) seen_writes[opened][layer] <= 0;
      end

      if (test_start) begin
        if (started >= opened) write_error("test start before its bins opened");
        if (now - open_time[started] != TEST_AFTER_OPEN || int'(test_space) != open_space[started])
          write_error($sformatf("event %0d: test start in window cycle %0d, space %0d of %0d", started,
                                now - open_time[started], test_space, open_space[started]));
        for (int layer = 0; layer < 6; layer++)
          if (seen_writes[started][layer] != write_count[started][layer])
            write_error($sformatf("event %0d layer %0d: %0d writes, model %0d", started, layer,
                                  seen_writes[started][layer], write_count[started][layer]));
        started <= started + 1;
      end

      index  = opened - 1;
      window = (index >= 0) ? now - open_time[index] : -1;
      for (int layer = 0; layer < 6; layer++)
        if (wr_valid[layer]) begin
          if (index < 0 || bin_open) begin
            write_error($sformatf("layer %0d write outside a window", layer));
          end else if (seen_writes[index][layer] >= write_count[index][layer]) begin
            write_error($sformatf("event %0d layer %0d: extra write", index, layer));
          end else begin
            position = write_first[index][layer] + seen_writes[index][layer];
            if (window != write_field[position][0] || int'(wr_id[layer]) != write_field[position][1]
                || int'(wr_cell[layer]) != write_field[position][2]
                || int'(wr_drift[layer]) != write_field[position][3])
              write_error($sformatf("event %0d layer %0d: write cycle %0d id %0d cell %0d drift %0d, model %0d %0d %0d %0d",
                                    index, layer, window, wr_id[layer], wr_cell[layer], wr_drift[layer],
                                    write_field[position][0], write_field[position][1],
                                    write_field[position][2], write_field[position][3]));
            seen_writes[index][layer] <= seen_writes[index][layer] + 1;
          end
        end
    end
  end

  // One result per test phase, in event order, at the core cycle the vectors give. The store halves
  // take alternate events, and a half is readable only from its result to the next result,
  // after which the real engine may overwrite it. Any other read returns noise.
  engine_seed_t store      [2][STORE_MAX];
  int           store_count[2];
  logic         readable   [2];
  logic         half;

  function automatic engine_seed_t noise();
    engine_seed_t seed;
    seed.bucket = 4'($urandom);
    for (int i = 0; i < 6; i++) seed.ids[i] = 8'($urandom_range(HITS_MAX - 1));
    seed.word = {seed.ids[0], seed.ids[1], seed.ids[2], 24'($urandom)};
    return seed;
  endfunction

  function automatic logic [6:0] bucket_members(input int index, input int b);
    int members;
    members = 0;
    for (int k = 0; k < event_count[index]; k++) members += int'(event_seeds[index][k].bucket == 4'(b));
    return 7'(members);
  endfunction

  // the result's per-bucket counts, shown in the cycle before the result as the store does
  always_ff @(posedge clk) begin
    result_next <= !rst && due.size() != 0 && due[0] == now + 1;
    for (int b = 0; b < 16; b++) result_next_bucket_count[b] <= (tests < events) ? bucket_members(tests, b) : 7'd0;
  end

  always_ff @(posedge clk) begin
    result_valid <= 1'b0;
    if (rst) begin
      tests <= 0;
      due.delete();
      half <= 1'b0;
      readable <= '{1'b0, 1'b0};
    end else begin
      now <= now + 1;
      if (test_start) due.push_back(now + event_age[started] - TEST_AGE - 1);
      if (due.size() != 0 && due[0] == now) begin
        if (tests >= events) write_error("more test phases than events");
        void'(due.pop_front());
        result_valid  <= 1'b1;
        result_count  <= 7'(event_count[tests]);
        result_half   <= half;
        result_counts <= event_counts[tests];
        for (int k = 0; k < STORE_MAX; k++)
          result_bucket[k] <= (k < event_count[tests]) ? event_seeds[tests][k].bucket : 4'($urandom);
        // rank in the bucket, and 64 or more where the event stored no seed
        for (int k = 0; k < STORE_MAX; k++) begin
          int earlier;
          earlier = 0;
          for (int j = 0; j < k; j++) earlier += int'(event_seeds[tests][j].bucket == event_seeds[tests][k].bucket);
          result_rank[k] <= (k < event_count[tests]) ? 7'(earlier) : 7'(64 + $urandom_range(63));
        end
        for (int b = 0; b < 16; b++) result_bucket_count[b] <= bucket_members(tests, b);
        store[half]       <= event_seeds[tests];
        store_count[half] <= event_count[tests];
        readable[half]    <= 1'b1;
        readable[!half]   <= 1'b0;
        half  <= !half;
        tests <= tests + 1;
      end
    end
  end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (readable[seed_addr[p][6]] && int'(seed_addr[p][5:0]) < store_count[seed_addr[p][6]])
        seed_data[p] <= store[seed_addr[p][6]][seed_addr[p][5:0]];
      else
        seed_data[p] <= noise();

endmodule

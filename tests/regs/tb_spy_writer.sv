// Spy writer bench: events from the model's vectors are played on the core
// schedule, and every record in the pre-buffer is read on the SRAM clock once
// it must be complete and compared word by word with the model's record
`timescale 1ns/1ps

module tb_spy_writer;
  import seeder_pkg::*;

  localparam int MAX_EVENTS = 80;
  localparam int SLOT_CYCLES = 48;
  localparam int READ_START = 18;
  localparam int WINDOW_FIRST = 22;
  localparam int RECORD_CYCLE = 153;
  localparam int COMPLETE_CYCLE = 201;   // first core cycle by which the record must be written

  logic clk_core = 1'b0, clk_sram = 1'b0, rst = 1'b1;
  always #6.25 clk_core = !clk_core;
  initial begin
    #3.1;
    forever #5 clk_sram = !clk_sram;
  end

  int errors = 0, checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // vectors
  int           n_events;
  event_word_t  vector_word [MAX_EVENTS];
  logic [23:0]  vector_flags [MAX_EVENTS];
  seed_word_t   vector_seeds [MAX_EVENTS][32];
  logic [24:0]  vector_hits [MAX_EVENTS][192];
  int           record_length [MAX_EVENTS];
  logic [35:0]  record [MAX_EVENTS][177];

  task automatic read_vectors(input string path);
    int fd, status;
    string key;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    status = $fgets(key, fd);   // title line
    status = $fscanf(fd, "%s %d", key, n_events);
    if (status != 2 || key != "events" || n_events < 1 || n_events > MAX_EVENTS)
      $fatal(1, "%s: bad event count", path);
    for (int n = 0; n < n_events; n++) begin
      status = $fscanf(fd, " event %h %h", vector_word[n], vector_flags[n]);
      if (status != 2) $fatal(1, "%s: event %0d has no event line", path, n);
      status = $fscanf(fd, " seeds");
      for (int k = 0; k < 32; k++)
        if ($fscanf(fd, "%h", vector_seeds[n][k]) != 1) $fatal(1, "%s: event %0d seed %0d unreadable", path, n, k);
      status = $fscanf(fd, " hits");
      for (int h = 0; h < 192; h++)
        if ($fscanf(fd, "%h", vector_hits[n][h]) != 1) $fatal(1, "%s: event %0d hit %0d unreadable", path, n, h);
      status = $fscanf(fd, " record %d", record_length[n]);
      if (status != 1 || record_length[n] < 6 || record_length[n] > 177)
        $fatal(1, "%s: event %0d has no record length", path, n);
      for (int w = 0; w < record_length[n]; w++)
        if ($fscanf(fd, "%h", record[n][w]) != 1) $fatal(1, "%s: event %0d record word %0d unreadable", path, n, w);
    end
    $fclose(fd);
  endtask

  // writer and pre-buffer
  logic         rx_read_start = 1'b0, tx_record_valid = 1'b0;
  prebuffer_slot_t rx_read_buffer = '0, tx_record_buffer = '0;
  logic [23:0]  rx_hit_valid = '0, tx_lane_flags = '0;
  hit_word_t    rx_hit_word [24];
  event_word_t  tx_event_word = '0;
  seed_word_t   tx_seeds [32];
  logic [7:0]   write_enable;
  logic [8:0]   write_row [8];
  logic [35:0]  write_word [8];
  logic [8:0]   row_address = '0;
  logic [287:0] row_data;

  spy_writer writer (
    .clk(clk_core), .rst, .rx_read_start, .rx_read_buffer, .rx_hit_valid, .rx_hit_word,
    .tx_record_valid, .tx_record_buffer, .tx_event_word, .tx_lane_flags, .tx_seeds,
    .write_enable, .write_row, .write_word);

  spy_prebuffer prebuffer (
    .clk_core, .write_enable, .write_row, .write_word,
    .clk_sram, .row_address, .row_data);

  // core schedule: slot n starts at core cycle 48*n and carries event n
  int cycle = 0;

  initial begin
    for (int l = 0; l < 24; l++) rx_hit_word[l] = '0;
    for (int k = 0; k < 32; k++) tx_seeds[k] = '0;
  end

  always @(posedge clk_core) begin
    int slot, age, window;
    #1;
    cycle++;
    slot = cycle / SLOT_CYCLES;
    age = cycle % SLOT_CYCLES;

    rx_read_start = 1'b0;
    tx_record_valid = 1'b0;
    rx_hit_valid = '0;
    // lanes outside their cycle show whatever their RAM holds
    for (int l = 0; l < 24; l++) rx_hit_word[l] = 24'($urandom);

    if (!rst && slot < n_events && age == READ_START) begin
      rx_read_start = 1'b1;
      rx_read_buffer = 4'(slot);
    end

    // the window of the slot's own event, and the tail of the one before
    for (int back = 0; back < 2; back++) begin
      int event_index;
      event_index = slot - back;
      window = age + back * SLOT_CYCLES - WINDOW_FIRST;
      if (!rst && event_index >= 0 && event_index < n_events && window >= 0 && window < 40)
        for (int l = 5 * (window % 5); l < 5 * (window % 5) + 5 && l < 24; l++) begin
          logic [24:0] hit;
          hit = vector_hits[event_index][8 * l + window / 5];
          rx_hit_valid[l] = hit[24];
          rx_hit_word[l]  = hit[23:0];
        end
    end

    // transmit record of the event three slots back, held until the next one
    if (!rst && slot >= 3 && slot - 3 < n_events && age == RECORD_CYCLE - 3 * SLOT_CYCLES) begin
      tx_record_valid = 1'b1;
      tx_record_buffer = 4'(slot - 3);
      tx_event_word = vector_word[slot - 3];
      tx_lane_flags = vector_flags[slot - 3];
      for (int k = 0; k < 32; k++) tx_seeds[k] = vector_seeds[slot - 3][k];
    end
  end

  // Each record is read in full on the SRAM clock from core cycle 201 of its
  // slot, one row a cycle, faster than the copier reads it.
  task automatic check_record(input int n);
    logic [287:0] rows [23];
    int bad, first;
    wait (cycle >= SLOT_CYCLES * n + COMPLETE_CYCLE);
    for (int r = 0; r < 25; r++) begin
      @(posedge clk_sram) #1;
      if (r < 23) row_address = {4'(n), 5'(r)};
      if (r >= 2) rows[r - 2] = row_data;
    end
    bad = 0;
    first = -1;
    for (int w = 0; w < record_length[n]; w++)
      if (rows[w / 8][36 * (w % 8) +: 36] !== record[n][w]) begin
        if (first < 0) first = w;
        bad++;
        if ($test$plusargs("words"))
          $display("  event %0d word %0d: %09x, model %09x", n, w, rows[w / 8][36 * (w % 8) +: 36], record[n][w]);
      end
    check(bad == 0, $sformatf("event %0d (%0d words): %0d words differ, first word %0d is %09x, model %09x",
                              n, record_length[n], bad, first, first < 0 ? 36'h0 : rows[first / 8][36 * (first % 8) +: 36],
                              first < 0 ? 36'h0 : record[n][first]));
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/spy_writer/vectors.txt";
    read_vectors(path);
    #40 rst = 1'b0;
    for (int n = 0; n < n_events; n++) check_record(n);
    if (errors == 0) $display("tb_spy_writer: PASS, %0d records, %0d checks", n_events, checks);
    else             $display("tb_spy_writer: FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule

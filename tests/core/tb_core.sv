// Core testbench: slot markers, receiver reads on request, every transmit record against the model
`timescale 1ns/1ps

module tb_core;
  import seeder_pkg::*;

  parameter int VARIANT = 0;

  localparam int MAX_EVENTS  = 256;
  localparam int FIRST_SLOT  = 30;
  localparam int SPACING     = SLOT_CORE_CYCLES;
  localparam int RECORD_AGE  = 153;
  localparam int RECORD_HOLD = 40;
  // every slot runs full, and the pre-buffer slots are offset from the tags
  localparam int BUFFER_OFFSET = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic          m_slot_start;
  logic [15:0]   m_slot_event;
  logic [2:0]    m_slot_phase;
  slot_tag_t     m_slot_tag;
  prebuffer_slot_t m_slot_buffer;
  logic          m_slot_reload;
  logic          rx_read_start;
  slot_tag_t     rx_read_tag;
  prebuffer_slot_t rx_read_buffer;
  logic [23:0]   rx_hit_valid;
  hit_word_t     rx_hit_word [24];
  logic          rx_status_valid;
  lane_status_t  rx_status [24];
  logic          tx_record_valid;
  slot_tag_t     tx_record_tag;
  prebuffer_slot_t tx_record_buffer;
  event_word_t   tx_event_word;
  logic [23:0]   tx_lane_flags;
  seed_word_t    tx_seeds [32];
  logic [2:0]    board;

  core_top #(.VARIANT(VARIANT)) dut (
    .clk_core(clk), .rst_core(rst), .board,
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag, .m_slot_buffer, .m_slot_reload,
    .rx_read_start, .rx_read_tag, .rx_read_buffer, .rx_hit_valid, .rx_hit_word, .rx_status_valid, .rx_status,
    .tx_record_valid, .tx_record_tag, .tx_record_buffer, .tx_event_word, .tx_lane_flags, .tx_seeds);

  // vectors
  int           events;
  int           event_board   [MAX_EVENTS];
  int           event_number  [MAX_EVENTS];
  logic         event_reload  [MAX_EVENTS];
  lane_status_t lane_status   [MAX_EVENTS][24];
  logic         hit_present   [MAX_EVENTS][24][8];
  hit_word_t    hit_value     [MAX_EVENTS][24][8];
  event_word_t  expect_word   [MAX_EVENTS];
  logic [23:0]  expect_flags  [MAX_EVENTS];
  int           expect_seeds  [MAX_EVENTS];
  seed_word_t   expect_seed   [MAX_EVENTS][32];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("MISMATCH %s", message);
  endtask

  task automatic load(input string path);
    int fd, fields, line_number, current, outs;
    string line, keyword;
    int a, b, c, d;
    logic [47:0] value;
    logic [39:0] word;
    logic [23:0] flags;
    bit open_event;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_core: cannot open %s", path);
    events = 0;
    line_number = 0;
    open_event = 0;
    current = -1;
    outs = 0;
    while ($fgets(line, fd)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%s", keyword);
      if (keyword == "event") begin
        fields = $sscanf(line, "event %d %d %d %d", a, b, c, d);
        if (fields != 4 || open_event || a != events || events == MAX_EVENTS)
          $fatal(1, "tb_core: bad line %0d: %s", line_number, line);
        current = events;
        events++;
        open_event = 1;
        outs = 0;
        event_board[current]  = b;
        event_number[current] = c;
        event_reload[current] = d != 0;
        expect_seeds[current] = -1;
        for (int l = 0; l < 24; l++) begin
          lane_status[current][l] = LANE_MISSING;
          for (int j = 0; j < 8; j++) begin
            hit_present[current][l][j] = 1'b0;
            hit_value[current][l][j] = '0;
          end
        end
        for (int k = 0; k < 32; k++) expect_seed[current][k] = '0;
      end else if (keyword == "status") begin
        fields = $sscanf(line, "status %d %d", a, b);
        if (fields != 2 || !open_event || a > 23 || b > 7)
          $fatal(1, "tb_core: bad line %0d: %s", line_number, line);
        lane_status[current][a] = lane_status_t'(b);
      end else if (keyword == "hit") begin
        fields = $sscanf(line, "hit %d %d %h", a, b, value);
        if (fields != 3 || !open_event || a > 23 || b > 7)
          $fatal(1, "tb_core: bad line %0d: %s", line_number, line);
        hit_present[current][a][b] = 1'b1;
        hit_value[current][a][b] = value[23:0];
      end else if (keyword == "engine" || keyword == "eseed" || keyword == "ewrite") begin
        // engine results, used by the stand-in engine only
        if (!open_event) $fatal(1, "tb_core: bad line %0d: %s", line_number, line);
      end else if (keyword == "expect") begin
        fields = $sscanf(line, "expect %h %h %d", word, flags, a);
        if (fields != 3 || !open_event)
          $fatal(1, "tb_core: bad line %0d: %s", line_number, line);
        expect_word[current]  = word;
        expect_flags[current] = flags;
        expect_seeds[current] = a;
      end else if (keyword == "out") begin
        fields = $sscanf(line, "out %d %h", a, value);
        if (fields != 2 || !open_event || a != outs || a >= 32)
          $fatal(1, "tb_core: bad line %0d: %s", line_number, line);
        expect_seed[current][a] = value;
        outs++;
      end else if (keyword == "end") begin
        if (!open_event || expect_seeds[current] != outs)
          $fatal(1, "tb_core: bad line %0d: %s", line_number, line);
        open_event = 0;
      end else begin
        $fatal(1, "tb_core: unknown line %0d: %s", line_number, line);
      end
    end
    $fclose(fd);
    if (open_event) $fatal(1, "tb_core: last event has no end line");
    if (events == 0) $fatal(1, "tb_core: no events in %s", path);
  endtask

  // machine-domain slot markers: start high for one machine cycle, fields held for the slot
  int cycle = 0;
  int read_cycle [16];
  int read_event [16];
  int reads = 0;

  function automatic int slot_start(input int index);
    return FIRST_SLOT + index * SPACING;
  endfunction

  always @(posedge clk) begin
    int index, offset;
    cycle <= cycle + 1;
    if (cycle + 1 >= FIRST_SLOT) begin
      index  = (cycle + 1 - FIRST_SLOT) / SPACING;
      offset = (cycle + 1 - FIRST_SLOT) % SPACING;
      if (index < events) begin
        m_slot_start <= offset < 2;
        if (offset == 0) begin
          m_slot_event  <= 16'(event_number[index]);
          m_slot_phase  <= 3'(index % 5);
          m_slot_tag    <= SLOT_TAG_BITS'(index);
          m_slot_buffer <= PREBUFFER_SLOT_BITS'(index + BUFFER_OFFSET);
          m_slot_reload <= event_reload[index];
        end
      end else begin
        m_slot_start <= 1'b0;
      end
    end
  end

  // receivers: hits from 4 cycles after the read start, status in window cycle 48
  always @(posedge clk) begin
    int window, slot, group, index;
    rx_hit_valid    <= '0;
    rx_status_valid <= 1'b0;
    for (int l = 0; l < 24; l++) begin
      rx_hit_word[l] <= '0;
      rx_status[l]   <= LANE_GOOD;
    end
    for (int r = 0; r < 16; r++) begin
      if (read_event[r] < 0) continue;
      index  = read_event[r];
      window = cycle + 1 - read_cycle[r] - 4;
      if (window >= 0 && window < 40) begin
        slot  = window / 5;
        group = window % 5;
        for (int l = 5 * group; l < 5 * group + 5 && l < 24; l++)
          if (hit_present[index][l][slot]) begin
            rx_hit_valid[l] <= 1'b1;
            rx_hit_word[l]  <= hit_value[index][l][slot];
          end
      end
      if (window == 48) begin
        rx_status_valid <= 1'b1;
        for (int l = 0; l < 24; l++) rx_status[l] <= lane_status[index][l];
      end
    end
  end

  // read requests and records
  int records = 0;
  event_word_t held_word;
  logic [23:0] held_flags;
  slot_tag_t   held_tag;
  prebuffer_slot_t held_buffer;
  seed_word_t  held_seeds [32];
  int          held_until = -1;

  always @(negedge clk) begin
    int index;
    if (!rst) begin
      if (rx_read_start) begin
        index = -1;
        for (int k = 0; k < events; k++)
          if (SLOT_TAG_BITS'(k) == rx_read_tag && cycle >= slot_start(k) && cycle < slot_start(k) + SPACING)
            index = k;
        if (index < 0)
          fail($sformatf("read start with tag %0d at cycle %0d matches no event", rx_read_tag, cycle));
        else if (rx_read_buffer !== PREBUFFER_SLOT_BITS'(index + BUFFER_OFFSET))
          fail($sformatf("read start of event %0d: pre-buffer slot %0d", index, rx_read_buffer));
        read_cycle[reads % 16] <= cycle;
        read_event[reads % 16] <= index;
        reads <= reads + 1;
      end

      // a record must not change for 40 cycles after its pulse
      if (held_until >= cycle && !tx_record_valid) begin
        if (tx_event_word !== held_word || tx_lane_flags !== held_flags || tx_record_tag !== held_tag
            || tx_record_buffer !== held_buffer)
          fail($sformatf("record changed at cycle %0d", cycle));
        for (int k = 0; k < 32; k++)
          if (tx_seeds[k] !== held_seeds[k]) fail($sformatf("record seed %0d changed at cycle %0d", k, cycle));
      end

      if (tx_record_valid) begin
        index = records;
        if (held_until >= cycle) fail($sformatf("record at cycle %0d within the previous hold", cycle));
        if (index >= events) begin
          fail($sformatf("record %0d without an event", index));
        end else begin
          if (cycle != slot_start(index) + RECORD_AGE)
            fail($sformatf("event %0d: record at core cycle %0d of its slot, expected %0d", index,
                           cycle - slot_start(index), RECORD_AGE));
          if (tx_record_tag !== SLOT_TAG_BITS'(index))
            fail($sformatf("event %0d: record tag %0d", index, tx_record_tag));
          if (tx_record_buffer !== PREBUFFER_SLOT_BITS'(index + BUFFER_OFFSET))
            fail($sformatf("event %0d: record pre-buffer slot %0d", index, tx_record_buffer));
          if (tx_event_word !== expect_word[index])
            fail($sformatf("event %0d: event word %010h, model %010h", index, tx_event_word, expect_word[index]));
          if (tx_lane_flags !== expect_flags[index])
            fail($sformatf("event %0d: lane flags %06h, model %06h", index, tx_lane_flags, expect_flags[index]));
          for (int k = 0; k < 32; k++)
            if (tx_seeds[k] !== expect_seed[index][k])
              fail($sformatf("event %0d seed %0d: %012h, model %012h", index, k, tx_seeds[k],
                             expect_seed[index][k]));
        end
        held_word  = tx_event_word;
        held_flags = tx_lane_flags;
        held_tag   = tx_record_tag;
        held_buffer = tx_record_buffer;
        for (int k = 0; k < 32; k++) held_seeds[k] = tx_seeds[k];
        held_until = cycle + RECORD_HOLD;
        records <= records + 1;
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "tb_core: no +vectors= given");
    load(path);
    for (int r = 0; r < 16; r++) read_event[r] = -1;
    board = 3'(event_board[0]);
    for (int k = 1; k < events; k++)
      if (event_board[k] != event_board[0]) $fatal(1, "tb_core: one board per vector file");
    m_slot_start  = 1'b0;
    m_slot_event  = '0;
    m_slot_phase  = '0;
    m_slot_tag    = '0;
    m_slot_reload = 1'b0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == slot_start(events) + RECORD_AGE + RECORD_HOLD);
    if (records != events) fail($sformatf("%0d records for %0d events", records, events));
    if (reads < events) fail($sformatf("%0d read starts for %0d events", reads, events));
    if (errors != 0) $fatal(1, "tb_core: FAIL, %0d mismatches over %0d events", errors, events);
    $display("tb_core: PASS, %0d transmit records of %s match the model", events, path);
    $finish;
  end

endmodule

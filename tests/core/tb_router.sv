// Router testbench: replays model events on the receiver schedule, one per slot
`timescale 1ns/1ps

module tb_router;
  import seeder_pkg::*;

  localparam int MAX_EVENTS  = 256;
  localparam int MAX_WRITES  = 65536;
  localparam int FIRST_START = 20;
  localparam int SPACING     = SLOT_CORE_CYCLES;
  // router window cycle 0 comes this many cycles after the start pulse
  localparam int ROUTER_DELAY = 2;
  // the report follows the window's close (router window cycle 48) by four cycles
  localparam int REPORT_WINDOW_CYCLE = 52;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [2:0]  board;
  logic        start;
  logic        stop = 1'b0;
  logic [23:0] rx_hit_valid;
  hit_word_t   rx_hit_word [24];
  logic [5:0]  wr_valid [4];
  hit_id_t     wr_id    [4][6];
  logic [5:0]  wr_cell  [4][6];
  logic [10:0] wr_drift [4][6];
  logic        report_valid;
  logic [9:0]  drop_count;
  logic [7:0]  unused_count;

  hit_router dut (.*);

  // vectors
  int          events;
  int          event_board [MAX_EVENTS];
  logic        hit_present [MAX_EVENTS][24][8];
  hit_word_t   hit_value   [MAX_EVENTS][24][8];
  int          expect_drops [MAX_EVENTS];
  int          expect_unused [MAX_EVENTS];
  int          writes;
  int          write_cycle [MAX_WRITES];
  int          write_id    [MAX_WRITES];
  int          write_cell  [MAX_WRITES];
  int          write_drift [MAX_WRITES];
  int          first_write [MAX_EVENTS][4][6];
  int          write_count [MAX_EVENTS][4][6];
  int          seen_count  [MAX_EVENTS][4][6];

  int errors = 0;
  int checked_writes = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", message);
  endtask

  task automatic load(input string path);
    int fd, fields, line_number, current;
    string line, keyword;
    int a, b, c, d, e, f;
    logic [23:0] value;
    bit open_event;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb_router: cannot open %s", path);
    events = 0;
    writes = 0;
    line_number = 0;
    open_event = 0;
    current = -1;
    while ($fgets(line, fd)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%s", keyword);
      if (keyword == "event") begin
        fields = $sscanf(line, "event %d %d", a, b);
        if (fields != 2 || open_event || a != events || events == MAX_EVENTS)
          $fatal(1, "tb_router: bad line %0d: %s", line_number, line);
        current = events;
        events++;
        open_event = 1;
        event_board[current] = b;
        for (int l = 0; l < 24; l++)
          for (int j = 0; j < 8; j++) begin
            hit_present[current][l][j] = 1'b0;
            hit_value[current][l][j] = '0;
          end
        for (int en = 0; en < 4; en++)
          for (int ly = 0; ly < 6; ly++) begin
            first_write[current][en][ly] = -1;
            write_count[current][en][ly] = 0;
            seen_count[current][en][ly] = 0;
          end
        expect_drops[current] = -1;
      end else if (keyword == "hit") begin
        fields = $sscanf(line, "hit %d %d %h", a, b, value);
        if (fields != 3 || !open_event || a > 23 || b > 7)
          $fatal(1, "tb_router: bad line %0d: %s", line_number, line);
        hit_present[current][a][b] = 1'b1;
        hit_value[current][a][b] = value;
      end else if (keyword == "write") begin
        fields = $sscanf(line, "write %d %d %d %d %d %d", a, b, c, d, e, f);
        if (fields != 6 || !open_event || a > 3 || b > 5 || writes == MAX_WRITES)
          $fatal(1, "tb_router: bad line %0d: %s", line_number, line);
        if (first_write[current][a][b] < 0) first_write[current][a][b] = writes;
        else if (first_write[current][a][b] + write_count[current][a][b] != writes)
          $fatal(1, "tb_router: writes of one queue not together, line %0d", line_number);
        write_count[current][a][b]++;
        write_cycle[writes] = c;
        write_id[writes]    = d;
        write_cell[writes]  = e;
        write_drift[writes] = f;
        writes++;
      end else if (keyword == "counts") begin
        fields = $sscanf(line, "counts %d %d", a, b);
        if (fields != 2 || !open_event)
          $fatal(1, "tb_router: bad line %0d: %s", line_number, line);
        expect_drops[current]  = a;
        expect_unused[current] = b;
      end else if (keyword == "end") begin
        if (!open_event || expect_drops[current] < 0)
          $fatal(1, "tb_router: bad line %0d: %s", line_number, line);
        open_event = 0;
      end else begin
        $fatal(1, "tb_router: unknown line %0d: %s", line_number, line);
      end
    end
    $fclose(fd);
    if (open_event) $fatal(1, "tb_router: last event has no end line");
    if (events == 0) $fatal(1, "tb_router: no events in %s", path);
  endtask

  // drive one event per slot, hits in window cycle 5*j + l div 5
  int cycle = 0;

  always @(posedge clk) begin
    int index, offset, slot, group;
    cycle <= cycle + 1;
    start <= 1'b0;
    rx_hit_valid <= '0;
    for (int l = 0; l < 24; l++) rx_hit_word[l] <= '0;
    if (cycle + 1 >= FIRST_START) begin
      index  = (cycle + 1 - FIRST_START) / SPACING;
      offset = (cycle + 1 - FIRST_START) % SPACING;
      if (index < events) begin
        board <= 3'(event_board[index]);
        if (offset == 0) start <= 1'b1;
        if (offset < 40) begin
          slot  = offset / 5;
          group = offset % 5;
          for (int l = 5 * group; l < 5 * group + 5 && l < 24; l++)
            if (hit_present[index][l][slot]) begin
              rx_hit_valid[l] <= 1'b1;
              rx_hit_word[l]  <= hit_value[index][l][slot];
            end
        end
      end
    end
  end

  // compare every write with the model's, in queue order and window cycle
  int reports = 0;

  always @(negedge clk) begin
    int index, window, position;
    if (!rst) begin
      for (int e = 0; e < 4; e++)
        for (int layer = 0; layer < 6; layer++)
          if (wr_valid[e][layer]) begin
            index  = (cycle - FIRST_START - ROUTER_DELAY) / SPACING;
            window = cycle - FIRST_START - ROUTER_DELAY - index * SPACING;
            if (cycle < FIRST_START + ROUTER_DELAY || index >= events) begin
              fail($sformatf("write outside every window, cycle %0d engine %0d layer %0d", cycle, e, layer));
            end else if (seen_count[index][e][layer] >= write_count[index][e][layer]) begin
              fail($sformatf("event %0d engine %0d layer %0d: extra write id %0d in window cycle %0d",
                             index, e, layer, wr_id[e][layer], window));
            end else begin
              position = first_write[index][e][layer] + seen_count[index][e][layer];
              if (window != write_cycle[position] || int'(wr_id[e][layer]) != write_id[position]
                  || int'(wr_cell[e][layer]) != write_cell[position]
                  || int'(wr_drift[e][layer]) != write_drift[position])
                fail($sformatf("event %0d engine %0d layer %0d write %0d: got cycle %0d id %0d cell %0d drift %0d, model cycle %0d id %0d cell %0d drift %0d",
                               index, e, layer, seen_count[index][e][layer], window, wr_id[e][layer],
                               wr_cell[e][layer], wr_drift[e][layer], write_cycle[position],
                               write_id[position], write_cell[position], write_drift[position]));
              seen_count[index][e][layer]++;
              checked_writes++;
            end
          end

      if (report_valid) begin
        if (reports >= events)
          fail("report without an event");
        else if (cycle != FIRST_START + ROUTER_DELAY + reports * SPACING + REPORT_WINDOW_CYCLE)
          fail($sformatf("event %0d: report in cycle %0d, expected %0d", reports, cycle,
                         FIRST_START + ROUTER_DELAY + reports * SPACING + REPORT_WINDOW_CYCLE));
        else if (int'(drop_count) != expect_drops[reports] || int'(unused_count) != expect_unused[reports])
          fail($sformatf("event %0d: drops %0d unused %0d, model %0d %0d", reports, drop_count,
                         unused_count, expect_drops[reports], expect_unused[reports]));
        reports++;
      end
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "tb_router: no +vectors= given");
    load(path);
    board = '0;
    start = 1'b0;
    rx_hit_valid = '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == FIRST_START + events * SPACING + 60);
    for (int index = 0; index < events; index++)
      for (int e = 0; e < 4; e++)
        for (int layer = 0; layer < 6; layer++)
          if (seen_count[index][e][layer] != write_count[index][e][layer])
            fail($sformatf("event %0d engine %0d layer %0d: %0d writes, model %0d", index, e, layer,
                           seen_count[index][e][layer], write_count[index][e][layer]));
    if (reports != events) fail($sformatf("%0d reports for %0d events", reports, events));
    if (checked_writes != writes) fail($sformatf("%0d writes checked of %0d", checked_writes, writes));
    if (errors != 0) $fatal(1, "tb_router: FAIL, %0d mismatches over %0d events", errors, events);
    $display("tb_router: PASS, %0d events, %0d writes and %0d reports match the model", events,
             checked_writes, reports);
    $finish;
  end

endmodule

// Sequencer testbench: irregular slot markers, a burst, reload bits and the stage cycles of every event
`timescale 1ns/1ps

module tb_sequencer;
  import seeder_pkg::*;

  localparam int MARKERS = 199;
  // core cycle of each marker's first edge. The one at 4 is still high when the reset ends and
  // is not taken. 140 and 352 come early, so the events of 116 and 348 are dropped and the late
  // ones are scheduled, and the hit reads of 116 end at 141. The reload at 496 reaches the event
  // of 352 before its record. 642, 644 and 646 are syncs on three consecutive machine edges
  // after the slot of 640 began, which keep m_slot_start high and step the tag. The event of
  // 646 takes the context and bin space of 640, not the space of 592, which is being tested
  // (design review case 28). Three longer bursts follow, of 20 syncs from 700, of 30 from 800,
  // longer than a slot, and of 130 from 920, in which the tag passes all its values. The events
  // of 646, 738 and 858 are in flight during the next burst, and only the last event of each
  // burst is kept.
  localparam int MARKER_AT [MARKERS] = '{4, 20, 68, 116, 140, 188, 236, 300, 348, 352, 400, 448, 496, 544,
                                         592, 640, 642, 644, 646, 700, 702, 704, 706, 708, 710, 712, 714, 716,
                                         718, 720, 722, 724, 726, 728, 730, 732, 734, 736, 738, 800, 802, 804,
                                         806, 808, 810, 812, 814, 816, 818, 820, 822, 824, 826, 828, 830, 832,
                                         834, 836, 838, 840, 842, 844, 846, 848, 850, 852, 854, 856, 858, 920,
                                         922, 924, 926, 928, 930, 932, 934, 936, 938, 940, 942, 944, 946, 948,
                                         950, 952, 954, 956, 958, 960, 962, 964, 966, 968, 970, 972, 974, 976,
                                         978, 980, 982, 984, 986, 988, 990, 992, 994, 996, 998, 1000, 1002, 1004,
                                         1006, 1008, 1010, 1012, 1014, 1016, 1018, 1020, 1022, 1024, 1026, 1028, 1030, 1032,
                                         1034, 1036, 1038, 1040, 1042, 1044, 1046, 1048, 1050, 1052, 1054, 1056, 1058, 1060,
                                         1062, 1064, 1066, 1068, 1070, 1072, 1074, 1076, 1078, 1080, 1082, 1084, 1086, 1088,
                                         1090, 1092, 1094, 1096, 1098, 1100, 1102, 1104, 1106, 1108, 1110, 1112, 1114, 1116,
                                         1118, 1120, 1122, 1124, 1126, 1128, 1130, 1132, 1134, 1136, 1138, 1140, 1142, 1144,
                                         1146, 1148, 1150, 1152, 1154, 1156, 1158, 1160, 1162, 1164, 1166, 1168, 1170, 1172,
                                         1174, 1176, 1178};
  localparam bit RELOAD_AT [MARKERS] = '{1, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0,
                                         0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
                                         1, 1, 1};
  // age at which the engines report their results, 0 for never
  localparam int READY_AT  [MARKERS] = '{0, 112, 140, 120, 104, 0, 148, 150, 110, 131, 108, 126, 0, 145,
                                         101, 0, 0, 0, 115, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 118, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                         0, 0, 139};
  localparam int RESET_END = 5;
  localparam int STAGES = 9;
  localparam int AGE_MERGE = 108;
  localparam int AGE_RECORD = 152;
  localparam int AGE_MERGE_LAST = AGE_RECORD - 4;
  localparam int STAGE_AGE [STAGES] = '{18, 22, 24, 70, 77, 73, 0, AGE_RECORD, AGE_RECORD + 1};
  localparam int MERGE_STAGE = 6;
  localparam int END_CYCLE = 1360;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        m_slot_start = 1'b0;
  logic [15:0] m_slot_event = '0;
  slot_tag_t   m_slot_tag = '0;
  prebuffer_slot_t m_slot_buffer = '0;
  logic        m_slot_reload = 1'b0;
  logic        results_ready = 1'b0;
  logic [4:0]  merge_pairs;
  logic        rx_read_start, rx_read_stop, route_start, route_stop, bin_open, status_strobe, report_strobe;
  logic        test_start, merge_start, record_strobe;
  slot_tag_t   rx_read_tag;
  prebuffer_slot_t rx_read_buffer;
  logic [1:0]  bin_space, status_slot, report_slot, test_space, record_slot;
  slot_tag_t   event_tag    [4];
  prebuffer_slot_t event_buffer [4];
  logic [15:0] event_number [4];
  logic        event_reload [4];
  logic [15:0] sequence_count;

  core_sequencer dut (.*);

  // reference schedule: every marker after the reset is scheduled, and a marker less than a
  // slot after the previous one drops that event after its stages up to the new marker's detect
  bit scheduled [MARKERS];
  int dropped_at [MARKERS];
  bit reloaded  [MARKERS];
  int space     [MARKERS];
  int merge_age [MARKERS];
  int tested_space [MARKERS] = '{default: -1};
  int buffer    [MARKERS];
  int expected_strobes, expected_count;

  function automatic bit fires(input int m, input int age);
    return scheduled[m] && (dropped_at[m] < 0 || MARKER_AT[m] + age <= dropped_at[m]);
  endfunction

  // A marker that drops the event before it takes that event's bin space, and
  // any other marker takes the next one. The pre-buffer slot steps, as the slot
  // timer steps it, past a marker that the next one follows by a slot or more.
  initial begin
    int last;
    last = -1;
    expected_count = 0;
    for (int m = 0; m < MARKERS; m++) begin
      buffer[m] = m == 0 ? 3 : (buffer[m - 1] + int'(MARKER_AT[m] - MARKER_AT[m - 1] >= SLOT_CORE_CYCLES)) % 16;
      scheduled[m] = MARKER_AT[m] >= RESET_END;
      dropped_at[m] = -1;
      space[m] = -1;
      if (scheduled[m] && last >= 0 && MARKER_AT[m] - MARKER_AT[last] < SLOT_CORE_CYCLES) begin
        dropped_at[last] = MARKER_AT[m] + 1;
        space[m] = space[last];
      end else if (scheduled[m]) begin
        space[m] = expected_count % 4;
        expected_count++;
      end
      if (scheduled[m]) last = m;
      reloaded[m] = 1'b0;
      if (READY_AT[m] == 0 || READY_AT[m] > AGE_MERGE_LAST) merge_age[m] = AGE_MERGE_LAST;
      else if (READY_AT[m] < AGE_MERGE)                      merge_age[m] = AGE_MERGE;
      else                                                   merge_age[m] = READY_AT[m];
    end
    // a reloading marker flags every scheduled event whose record is still to come
    for (int r = 0; r < MARKERS; r++)
      if (RELOAD_AT[r] && MARKER_AT[r] >= RESET_END)
        for (int m = 0; m < r; m++)
          if (scheduled[m] && MARKER_AT[r] + 1 < MARKER_AT[m] + AGE_RECORD) reloaded[m] = 1'b1;
    expected_strobes = 0;
    for (int m = 0; m < MARKERS; m++)
      for (int s = 0; s < STAGES - 1; s++)
        if (fires(m, s == MERGE_STAGE ? merge_age[m] : STAGE_AGE[s])) expected_strobes++;
  end

  // engine results: ready from the given age until the event's merge
  always @(posedge clk) begin
    logic ready;
    ready = 1'b0;
    for (int m = 0; m < MARKERS; m++)
      if (fires(m, merge_age[m]) && READY_AT[m] != 0 && cycle + 1 >= MARKER_AT[m] + READY_AT[m]
          && cycle + 1 <= MARKER_AT[m] + merge_age[m])
        ready = 1'b1;
    results_ready <= ready;
  end

  int cycle = 0;
  int errors = 0;
  int last_record = -1;
  int strobes = 0;
  int stops = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("MISMATCH cycle %0d: %s", cycle, message);
  endtask

  // markers: start high for two core cycles, fields held for the slot
  always @(posedge clk) begin
    cycle <= cycle + 1;
    m_slot_start <= 1'b0;
    for (int m = 0; m < MARKERS; m++) begin
      if (cycle + 1 == MARKER_AT[m] || cycle + 1 == MARKER_AT[m] + 1) m_slot_start <= 1'b1;
      if (cycle + 1 == MARKER_AT[m]) begin
        m_slot_event  <= 16'(1000 + m);
        m_slot_tag    <= SLOT_TAG_BITS'(m);
        m_slot_buffer <= PREBUFFER_SLOT_BITS'(buffer[m]);
        m_slot_reload <= RELOAD_AT[m];
      end
    end
  end

  always @(negedge clk) begin
    logic expect_strobe [STAGES];
    int   owner [STAGES];
    logic got [STAGES];
    if (!rst) begin
      for (int s = 0; s < STAGES; s++) begin
        expect_strobe[s] = 1'b0;
        owner[s] = -1;
        for (int m = 0; m < MARKERS; m++)
          if (fires(m, s == MERGE_STAGE ? merge_age[m] : STAGE_AGE[s])
              && cycle == MARKER_AT[m] + (s == MERGE_STAGE ? merge_age[m] : STAGE_AGE[s])) begin
            expect_strobe[s] = 1'b1;
            owner[s] = m;
          end
      end
      got = '{rx_read_start, route_start, bin_open, status_strobe, report_strobe, test_start,
              merge_start, record_strobe, 1'b0};
      for (int s = 0; s < STAGES - 1; s++)
        if (got[s] !== expect_strobe[s])
          fail($sformatf("stage %0d: strobe %0b, expected %0b", s, got[s], expect_strobe[s]));
        else if (got[s]) strobes++;

      if (rx_read_start && owner[0] >= 0 && rx_read_tag != SLOT_TAG_BITS'(owner[0]))
        fail($sformatf("read tag %0d for marker %0d", rx_read_tag, owner[0]));
      if (rx_read_start && owner[0] >= 0 && rx_read_buffer !== PREBUFFER_SLOT_BITS'(buffer[owner[0]]))
        fail($sformatf("read pre-buffer slot %0d for marker %0d, expected %0d", rx_read_buffer, owner[0],
                       buffer[owner[0]]));
      if (merge_start && owner[MERGE_STAGE] >= 0) begin
        int pairs;
        pairs = AGE_RECORD - 3 - merge_age[owner[MERGE_STAGE]];
        if (pairs > MERGE_MAX / 2) pairs = MERGE_MAX / 2;
        if (int'(merge_pairs) != pairs)
          fail($sformatf("merge of marker %0d: %0d pairs, expected %0d", owner[MERGE_STAGE], merge_pairs, pairs));
      end
      if (bin_open && owner[2] >= 0 && int'(bin_space) != space[owner[2]])
        fail($sformatf("bin space %0d for marker %0d, expected %0d", bin_space, owner[2], space[owner[2]]));
      // a space never opens while the event tested in it has not been merged
      if (test_start && owner[5] >= 0) tested_space[owner[5]] = int'(test_space);
      if (bin_open)
        for (int m = 0; m < MARKERS; m++)
          if (tested_space[m] >= 0 && cycle <= MARKER_AT[m] + merge_age[m] && int'(bin_space) == tested_space[m])
            fail($sformatf("bin space %0d opens while marker %0d is tested in it", bin_space, m));
      // the hit reads and the routing window of an event dropped after they
      // began end at the drop
      begin
        logic read_stop_expected, route_stop_expected;
        read_stop_expected = 1'b0;
        route_stop_expected = 1'b0;
        for (int m = 0; m < MARKERS; m++)
          if (dropped_at[m] >= 0 && cycle == dropped_at[m]) begin
            if (fires(m, STAGE_AGE[0])) read_stop_expected = 1'b1;
            if (fires(m, STAGE_AGE[1])) route_stop_expected = 1'b1;
          end
        if (rx_read_stop !== read_stop_expected || route_stop !== route_stop_expected)
          fail($sformatf("read stop %0b and route stop %0b, expected %0b and %0b", rx_read_stop, route_stop,
                         read_stop_expected, route_stop_expected));
        else if (rx_read_stop || route_stop) stops++;
      end
      if (test_start && owner[5] >= 0 && int'(test_space) != space[owner[5]])
        fail($sformatf("test space %0d for marker %0d, expected %0d", test_space, owner[5], space[owner[5]]));
      if (record_strobe && owner[7] >= 0) begin
        if (event_tag[record_slot] != SLOT_TAG_BITS'(owner[7]) || event_number[record_slot] != 16'(1000 + owner[7]))
          fail($sformatf("record of marker %0d: tag %0d number %0d", owner[7], event_tag[record_slot],
                         event_number[record_slot]));
        if (event_buffer[record_slot] !== PREBUFFER_SLOT_BITS'(buffer[owner[7]]))
          fail($sformatf("record of marker %0d: pre-buffer slot %0d, expected %0d", owner[7],
                         event_buffer[record_slot], buffer[owner[7]]));
        // the records of kept events take consecutive pre-buffer slots
        if (last_record >= 0 && buffer[owner[7]] != (buffer[last_record] + 1) % 16)
          fail($sformatf("record of marker %0d in pre-buffer slot %0d after marker %0d in %0d", owner[7],
                         buffer[owner[7]], last_record, buffer[last_record]));
        last_record = owner[7];
        if (event_reload[record_slot] !== reloaded[owner[7]])
          fail($sformatf("record of marker %0d: reload %0b, expected %0b", owner[7],
                         event_reload[record_slot], reloaded[owner[7]]));
      end
      if ((status_strobe && report_strobe && status_slot == report_slot)
          || (status_strobe && record_strobe && status_slot == record_slot))
        fail("two stages of one cycle share a context slot");
    end
  end

  initial begin
    repeat (RESET_END) @(posedge clk);
    rst <= 1'b0;
    wait (cycle == END_CYCLE);
    if (sequence_count != 16'(expected_count))
      fail($sformatf("sequence count %0d after %0d markers, expected %0d", sequence_count, MARKERS - 1,
                     expected_count));
    if (stops != 1) fail($sformatf("%0d cycles with a stop seen, expected 1", stops));
    if (strobes != expected_strobes) fail($sformatf("%0d strobes seen, expected %0d", strobes, expected_strobes));
    if (expected_strobes < 8 * 12) fail($sformatf("only %0d strobes expected", expected_strobes));
    if (errors != 0) $fatal(1, "tb_sequencer: FAIL, %0d mismatches", errors);
    $display("tb_sequencer: PASS, %0d markers, %0d stage strobes at their cycles", MARKERS, strobes);
    $finish;
  end

endmodule

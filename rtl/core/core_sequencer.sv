// Core sequencer: slot marker, sequence count and the per-event schedule.
// Every marker takes one of four context slots, which keeps the event's tag,
// pre-buffer slot, number, bin space and reload bit, and an age counter that
// fires each stage at a fixed core cycle of the event's slot. A marker less
// than one slot after the last one means the slot timing restarted, so the
// younger event is dropped and the new one takes its context and bin space.
// The merge starts once every engine has its result, and at the latest in
// time for the record.
module core_sequencer import seeder_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        m_slot_start,
  input  logic [15:0] m_slot_event,
  input  slot_tag_t   m_slot_tag,
  input  prebuffer_slot_t m_slot_buffer,
  input  logic        m_slot_reload,
  input  logic        results_ready,

  output logic        rx_read_start,
  output slot_tag_t   rx_read_tag,
  output prebuffer_slot_t rx_read_buffer,
  output logic        rx_read_stop,
  output logic        route_start,
  output logic        route_stop,
  output logic        bin_open,
  output logic [1:0]  bin_space,
  output logic        status_strobe,
  output logic [1:0]  status_slot,
  output logic        report_strobe,
  output logic [1:0]  report_slot,
  output logic        test_start,
  output logic [1:0]  test_space,
  output logic        merge_start,
  output logic [4:0]  merge_pairs,
  output logic        record_strobe,
  output logic [1:0]  record_slot,

  output slot_tag_t   event_tag    [4],
  output prebuffer_slot_t event_buffer [4],
  output logic [15:0] event_number [4],
  output logic        event_reload [4],
  output logic [15:0] sequence_count
);

  // Core cycles of the slot, counted from the machine edge that starts it.
  // The router's two input stages put its window two cycles behind the
  // receivers' (22), so the bins open at 24. Its last write comes in router
  // window cycle 47 (core 71), so the test still starts at 73 and the test
  // phase keeps core cycles 74 to 113. The merge may start from test cycle 34
  // on and must leave room for one pair before the record.
  localparam int AGE_DETECT     = 1;
  localparam int AGE_READ       = 18;
  localparam int AGE_ROUTE      = 22;
  localparam int AGE_BINS       = 24;
  localparam int AGE_STATUS     = 70;
  localparam int AGE_TEST       = 73;
  localparam int AGE_REPORT     = 77;
  localparam int AGE_MERGE      = 108;
  localparam int AGE_RECORD     = 152;
  localparam int AGE_MERGE_LAST = AGE_RECORD - 4;
  localparam int AGE_LAST       = AGE_RECORD + 1;
  localparam int MERGE_PAIRS    = MERGE_MAX / 2;

  // a younger event is dropped by the next marker
  localparam int AGE_SPACING = AGE_DETECT + SLOT_CORE_CYCLES;

  // Marker capture. A slot starts where m_slot_start rises or, while it stays
  // high for syncs on consecutive machine edges, where the tag steps.
  logic        marker, marker_last, reset_last;
  logic [15:0] marker_event;
  slot_tag_t   marker_tag, marker_tag_last;
  prebuffer_slot_t marker_buffer;
  logic        marker_reload;

  always_ff @(posedge clk) begin
    reset_last <= rst;
    // A marker already high when the reset ends is not taken, because its
    // slot started before the core could count its cycles.
    if (rst) begin
      marker      <= 1'b1;
      marker_last <= 1'b1;
    end else begin
      marker      <= m_slot_start;
      marker_last <= marker;
    end
    marker_event    <= m_slot_event;
    marker_tag      <= m_slot_tag;
    marker_tag_last <= reset_last ? m_slot_tag : marker_tag;
    marker_buffer   <= m_slot_buffer;
    marker_reload   <= m_slot_reload;
  end

  logic detect;
  assign detect = slot_begins(marker, marker_last, marker_tag[0], marker_tag_last[0]);

  // context slots, taken in turn by the events
  logic       active [4];
  logic [7:0] age    [4];
  logic [1:0] space  [4];
  logic       merged [4];
  logic [1:0] next_slot, new_slot, merge_slot;
  logic       young;

  always_comb begin
    young    = 1'b0;
    new_slot = next_slot;
    for (int i = 0; i < 4; i++)
      if (active[i] && age[i] < 8'(AGE_SPACING)) begin
        young    = 1'b1;
        new_slot = 2'(i);
      end
  end

  // The hit reads and the routing window of a dropped event end with it. A
  // window that started before its bins opened would otherwise write into the
  // space of the event before.
  assign rx_read_stop = detect && young && age[new_slot] >= 8'(AGE_READ);
  assign route_stop   = detect && young && age[new_slot] >= 8'(AGE_ROUTE);

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= '0;
      next_slot      <= '0;
      for (int i = 0; i < 4; i++) begin
        active[i]       <= 1'b0;
        age[i]          <= '0;
        merged[i]       <= 1'b0;
        event_reload[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (active[i]) begin
          age[i] <= age[i] + 8'd1;
          if (age[i] == 8'(AGE_LAST)) active[i] <= 1'b0;
        end
        // a reloading marker flags every event still in flight
        if (detect && marker_reload && active[i] && age[i] < 8'(AGE_LAST))
          event_reload[i] <= 1'b1;
      end
      if (merge_start) merged[merge_slot] <= 1'b1;

      // The sequence count steps at every marker that keeps the event before
      // it. A new event that drops a younger one takes its context and its bin
      // space, so a burst of syncs never reopens the space of an event that is
      // still tested. Its pre-buffer slot is the dropped one's, because the
      // slot timer steps that number only past a full slot.
      if (detect) begin
        active[new_slot]        <= 1'b1;
        age[new_slot]           <= 8'(AGE_DETECT + 1);
        merged[new_slot]        <= 1'b0;
        event_reload[new_slot]  <= 1'b0;
        if (!young) begin
          sequence_count <= sequence_count + 16'd1;
          next_slot      <= next_slot + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk)
    if (detect) begin
      event_tag[new_slot]    <= marker_tag;
      event_buffer[new_slot] <= marker_buffer;
      event_number[new_slot] <= marker_event;
      if (!young) space[new_slot] <= sequence_count[1:0];
    end

  // stage strobes
  function automatic logic at_age(input logic is_active, input logic [7:0] value, input logic [7:0] stage);
    return is_active && value == stage;
  endfunction

  // The spaces stay on their event between strobes, because the engine takes
  // bin_space with every write of the routing window.
  logic [1:0] routing_space, testing_space;

  always_ff @(posedge clk)
    if (rst) begin
      routing_space <= '0;
      testing_space <= '0;
    end else begin
      routing_space <= bin_space;
      testing_space <= test_space;
    end

  // Merge window flags, registered so that the start decision waits only for
  // results_ready. merge_open[i] stands for active, not merged and an age from
  // AGE_MERGE to AGE_MERGE_LAST, merge_last[i] for an active slot at AGE_MERGE_LAST.
  logic merge_open [4], merge_last [4];

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (rst || (detect && new_slot == 2'(i)) || (merge_start && merge_slot == 2'(i))) begin
        merge_open[i] <= 1'b0;
        merge_last[i] <= 1'b0;
      end else begin
        if (active[i] && age[i] == 8'(AGE_MERGE - 1))      merge_open[i] <= 1'b1;
        else if (age[i] == 8'(AGE_MERGE_LAST))             merge_open[i] <= 1'b0;
        merge_last[i] <= active[i] && age[i] == 8'(AGE_MERGE_LAST - 1);
      end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      for (int i = 0; i < 4; i++)
        if (merge_open[i] != (active[i] && !merged[i] && age[i] >= 8'(AGE_MERGE) && age[i] <= 8'(AGE_MERGE_LAST))
            || merge_last[i] != (active[i] && age[i] == 8'(AGE_MERGE_LAST)))
          $error("core_sequencer: merge window flags of slot %0d differ from its age", i);
`endif

  // merge window, and the pairs that fit before the record
  always_comb begin
    merge_start = 1'b0;
    merge_slot  = '0;
    merge_pairs = '0;
    for (int i = 0; i < 4; i++)
      if (merge_open[i] && (results_ready || merge_last[i])) begin
        merge_start = 1'b1;
        merge_slot  = 2'(i);
        merge_pairs = (age[i] <= 8'(AGE_RECORD - 3 - MERGE_PAIRS)) ? 5'(MERGE_PAIRS)
                                                                   : 5'(8'(AGE_RECORD - 3) - age[i]);
      end
  end

  always_comb begin
    rx_read_start = 1'b0;  rx_read_tag = '0;  rx_read_buffer = '0;
    route_start   = 1'b0;
    bin_open      = 1'b0;  bin_space   = routing_space;
    status_strobe = 1'b0;  status_slot = '0;
    report_strobe = 1'b0;  report_slot = '0;
    test_start    = 1'b0;  test_space  = testing_space;
    record_strobe = 1'b0;  record_slot = '0;
    for (int i = 0; i < 4; i++) begin
      if (at_age(active[i], age[i], 8'(AGE_READ))) begin
        rx_read_start  = 1'b1;
        rx_read_tag    = event_tag[i];
        rx_read_buffer = event_buffer[i];
      end
      if (at_age(active[i], age[i], 8'(AGE_ROUTE)))
        route_start = 1'b1;
      if (at_age(active[i], age[i], 8'(AGE_BINS))) begin
        bin_open  = 1'b1;
        bin_space = space[i];
      end
      if (at_age(active[i], age[i], 8'(AGE_STATUS))) begin
        status_strobe = 1'b1;
        status_slot   = 2'(i);
      end
      if (at_age(active[i], age[i], 8'(AGE_REPORT))) begin
        report_strobe = 1'b1;
        report_slot   = 2'(i);
      end
      if (at_age(active[i], age[i], 8'(AGE_TEST))) begin
        test_start = 1'b1;
        test_space = space[i];
      end
      if (at_age(active[i], age[i], 8'(AGE_RECORD))) begin
        record_strobe = 1'b1;
        record_slot   = 2'(i);
      end
    end
  end

endmodule

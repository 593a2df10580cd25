// Twelve input lanes of one side with their shared parts, deskew buffers and the core-side reader.
// The lanes share the slot window, a delay scan sequencer that steps all
// scanning lanes together, and one block RAM decode table for each two lanes.
// Lanes write hit positions into block RAM by slot tag, two lanes per EBR (m
// and m+6) on alternate link cycles, and publish their write progress as Gray
// counts, one count per lane for its hits and status. The reader presents hit
// (l, j) in window cycle 5*j + (l div 5) when the lane's progress shows it
// written, and the lane status in window cycle 48.
// The buffer clears on either domain's reset and only restarts, at a slot
// marker, once both sides are out of reset. A link-side reset during the hit
// reads ends the read, and the bank gives no status for that event. After the
// hit reads it only holds the progress seen by the core, so the statuses are
// still presented from what was written before it. When the slot timing restarts
// mid-slot, the lanes drop the cut slot, each lane's progress fills the cut
// slots up to the new slot, two link cycles for a whole slot, and the core ends
// the cut slot's hit reads with rx_read_stop.
module link_rx_bank import seeder_pkg::*; import link_code_pkg::*; #(parameter int FIRST_LANE = 0) (
  input  logic [11:0]   rx_pad,
  input  logic          eclk,
  input  logic          sclk,
  input  logic          rx_rst,
  input  logic          m_slot_start,
  input  logic [15:0]   m_slot_event,
  input  logic [2:0]    m_slot_phase,
  input  slot_tag_t     m_slot_tag,
  input  logic          clk_core, rst_core,
  input  logic          rx_read_start,
  input  slot_tag_t     rx_read_tag,
  input  logic          rx_read_stop,
  input  logic [11:0]   lane_enable,
  output logic [11:0]   rx_hit_valid,
  output hit_word_t     rx_hit_word [12],
  output logic          rx_status_valid,
  output lane_status_t  rx_status [12],
  output logic [11:0]   rx_aligned
);

  localparam int LANES = 12;
  localparam int PAIRS = 6;

  // ---------------------------------------------------------------- link side

  // Slot marker, sampled one link cycle after the machine edge that launches
  // it. Syncs on consecutive machine edges keep m_slot_start high, and each of
  // their slots shows as a step of the tag.
  logic       start_sample, start_previous;
  slot_tag_t  tag_sample;
  logic       tag_bit_previous;
  logic [2:0] event_sample;
  logic       marker, slot_start;
  slot_tag_t  marker_tag;
  logic [2:0] marker_event;

  assign slot_start = slot_begins(start_sample, start_previous, tag_sample[0], tag_bit_previous);

  always_ff @(posedge sclk) begin
    start_sample <= m_slot_start;
    start_previous <= start_sample;
    tag_sample <= m_slot_tag;
    tag_bit_previous <= tag_sample[0];
    event_sample <= m_slot_event[2:0];
    marker <= slot_start;
    if (slot_start) begin
      marker_tag <= tag_sample;
      marker_event <= event_sample;
    end
  end

  // The link-side logic takes the domain reset through a register of the
  // bank's own, because the synchroniser also serves the lane counters and
  // the register block, and its route to the far bank took more than a link
  // cycle. The logic so enters and leaves reset one link cycle after the
  // domain. The input registers and the core side keep the reset itself,
  // which asserts without a clock.
  logic bank_reset = 1'b1;

  always_ff @(posedge sclk) bank_reset <= rx_rst;

  // buffer resets, each side's own plus the other's synchronised
  logic [1:0] core_reset_sync;
  logic       link_buffer_reset;
  logic [1:0] core_ready_sync;
  logic       core_ready;

  always_ff @(posedge sclk or posedge rst_core)
    if (rst_core) core_reset_sync <= 2'b11;
    else          core_reset_sync <= {core_reset_sync[0], 1'b0};

  assign link_buffer_reset = bank_reset || core_reset_sync[1];

  always_ff @(posedge sclk or posedge link_buffer_reset)
    if (link_buffer_reset) core_ready_sync <= 2'b00;
    else                   core_ready_sync <= {core_ready_sync[0], core_ready};

  // lanes
  logic        hit_write [LANES];
  logic        lane_cut [LANES];
  logic        lane_window_open [LANES];
  logic        lane_scan_begin [LANES];
  logic        hit_next_frame [LANES];
  logic [6:0]  frame_next [LANES];
  logic [6:0]  skip_next [LANES];
  logic [3:0]  hit_tag [LANES];
  logic [2:0]  hit_index [LANES];
  logic        hit_used [LANES];
  hit_word_t   hit_word [LANES];
  logic        status_write [LANES];
  logic [3:0]  status_tag [LANES];
  lane_status_t status_code [LANES];

  // Slot window of every lane, and cut slots, told by a marker before the
  // slot's last cycle. slot_cut is high with the marker of a cut, and the
  // window flags hold the state of the next slot cycle, with no window
  // closing in the cycle of a cut. window_open has no cut term, because a
  // lane takes no start symbol in a cut cycle.
  localparam int WINDOW_FIRST = 2;
  localparam int WINDOW_LAST = 16;

  logic [6:0] slot_cycle;
  logic       slot_short;           // slot_cycle < 70
  logic       cut_next, slot_cut;
  logic       window_open, window_close;
  logic       window_span;          // slot_cycle from WINDOW_FIRST - 1 to WINDOW_LAST - 1
  logic       window_open_next;
  slot_tag_t  window_tag, window_previous;
  logic [2:0] window_event;

  assign cut_next = slot_start && (marker || slot_short);
  assign window_open_next = window_span && !marker && !bank_reset;

  always_ff @(posedge sclk) begin
    slot_cycle <= marker ? 7'd0 : (slot_cycle == 7'd127) ? slot_cycle : slot_cycle + 1'b1;
    slot_short <= marker || slot_cycle < 7'd69;
    window_span <= !marker && slot_cycle >= 7'(WINDOW_FIRST - 2) && slot_cycle <= 7'(WINDOW_LAST - 2);
    slot_cut <= cut_next;
    window_open <= window_open_next;
    if (marker) begin
      window_close <= 1'b0;
      window_tag <= marker_tag;
      window_previous <= window_tag;
      window_event <= marker_event;
    end else begin
      window_close <= slot_cycle == 7'(WINDOW_LAST) && !cut_next;
    end
    if (bank_reset) begin
      slot_cycle <= 7'd127;
      slot_short <= 1'b0;
      window_span <= 1'b0;
      slot_cut <= 1'b0;
      window_close <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge sclk) begin
    if (bank_reset) reset_seen <= 1'b1;
    if (reset_seen && !bank_reset && slot_short != (slot_cycle < 7'd70))
      $error("link_rx_bank: slot_short differs from the slot cycle");
    if (reset_seen && !bank_reset && window_span != (slot_cycle >= 7'(WINDOW_FIRST - 1) && slot_cycle <= 7'(WINDOW_LAST - 1)))
      $error("link_rx_bank: window_span differs from the slot cycle");
    if (reset_seen && !bank_reset && scan_phase == SET_CHECK && |(scan_moving & ~(scan_found & lane_busy)))
      $error("link_rx_bank: a lane moves in the set phase that is not found or not busy");
  end
`endif

  // 8b/10b decode table, one block RAM for each two lanes, with the CRC-8 step
  // of each byte, which the lane's CRC adds to the step of its register
  logic [9:0]  table_address [LANES];
  logic [17:0] table_data [LANES];

  for (genvar e = 0; e < PAIRS; e++) begin : g_decode
    link_decode_rom u_table (
      .clk(sclk),
      .first_address(table_address[2 * e]), .second_address(table_address[2 * e + 1]),
      .first_data(table_data[2 * e]), .second_data(table_data[2 * e + 1]));
  end

  // Delay scan sequencer. The lanes reset together and scan their input delays
  // in step. Each lane measures its own step, and the step ends when every
  // scanning lane has measured. The runs of clean steps of all lanes are kept
  // in one LUT RAM and updated by a pass over the lanes, one lane per cycle,
  // while the delays move to the next step. In the set phase a pass before
  // every step of four taps stops the lanes that have reached the middle of
  // their best run. A lane that
  // hunts for a comma longer than 128 cycles (more than one and a half frames)
  // counts the step as bad, so a dead lane does not hold the others back, and a
  // lane that found no clean run scans again while the others go on to align.
  typedef enum logic [3:0] {
    SCAN_IDLE, SCAN_LOAD, SCAN_SETTLE, SCAN_MEASURE, SCAN_MOVE,
    SET_LOAD, SET_CHECK, SET_MOVE, SET_SETTLE
  } scan_phase_t;

  typedef struct packed {
    logic [5:0] run_length;
    logic [4:0] run_start;
    logic [5:0] best_length;
    logic [4:0] best_middle;
  } scan_record_t;

  scan_phase_t      scan_phase;
  logic [6:0]       scan_timer;
  logic [4:0]       scan_step;
  logic             scan_load, scan_move, scan_begin, scan_expired, scan_step_end, scan_finish;
  logic             scan_settling, scan_begin_next;
  logic [LANES-1:0] lane_busy, lane_done, lane_errors;
  logic [LANES-1:0] scan_found, scan_moving;
  logic             any_busy, all_done, any_moving;

  // In the set phase only found lanes move, and every found lane is busy, so
  // any_moving, which only the set phase reads, needs no other term.
  always_ff @(posedge sclk) begin
    any_busy <= |lane_busy;
    all_done <= &lane_done;
    any_moving <= |scan_moving;
  end

  // pass over the lanes: read in one cycle, write back in the next
  scan_record_t scan_records [16];
  scan_record_t pass_record, updated;
  logic         pass_start, pass_update, pass_active, pass_live, pass_errors;
  logic [3:0]   pass_index, pass_lane;
  logic [4:0]   pass_step;
  logic [4:0]   pass_middle;
  logic [4:0]   pass_run_middle;      // middle of the run with one more step
  logic         pass_stop;
  logic [3:0]   stop_lane;

  always_comb begin
    updated = pass_record;
    if (pass_errors) begin
      updated.run_length = '0;
    end else begin
      updated.run_length = pass_record.run_length + 1'b1;
      if (pass_record.run_length == 0) updated.run_start = pass_step;
      if (pass_record.run_length == pass_record.best_length) begin
        updated.best_length = pass_record.run_length + 1'b1;
        updated.best_middle = (pass_record.run_length == 0) ? pass_step : pass_run_middle;
      end
    end
  end

  // Records cleared during the load, updated after each step. A record keeps
  // the middle of its best run, and a cleared record holds 31 there, which
  // start 0 and length 0 give in five-bit arithmetic.
  logic         record_write;
  logic [3:0]   record_address;
  scan_record_t record_data;

  always_comb begin
    record_write = pass_live && pass_update;
    record_address = pass_lane;
    record_data = updated;
    if (scan_phase == SCAN_LOAD) begin
      record_write = scan_timer < 7'd12;
      record_address = scan_timer[3:0];
      record_data = '{best_middle: 5'd31, default: '0};
    end
  end

  always_ff @(posedge sclk) begin
    if (pass_start) begin
      pass_active <= 1'b1;
      pass_index <= '0;
      pass_update <= scan_phase != SET_CHECK;
      pass_step <= scan_step;
    end else if (pass_active) begin
      pass_index <= pass_index + 1'b1;
      if (pass_index == 4'd11) pass_active <= 1'b0;
    end
    pass_live <= pass_active && lane_busy[pass_index];
    pass_lane <= pass_index;
    pass_record <= scan_records[pass_index];
    pass_middle <= scan_records[pass_index].best_middle;
    pass_run_middle <= scan_records[pass_index].run_start + 5'(scan_records[pass_index].run_length >> 1);
    pass_errors <= lane_errors[pass_index];

    if (record_write) scan_records[record_address] <= record_data;
    if (pass_live && pass_update && !pass_errors) scan_found[pass_lane] <= 1'b1;
    pass_stop <= pass_live && !pass_update && pass_middle == scan_step;
    stop_lane <= pass_lane;
    if (pass_stop) scan_moving[stop_lane] <= 1'b0;

    if (scan_phase == SCAN_LOAD) begin
      scan_found <= '0;
      scan_moving <= '1;
    end
    if (scan_phase == SET_LOAD) scan_moving <= scan_found;
    if (bank_reset) begin
      pass_active <= 1'b0;
      pass_stop <= 1'b0;
    end
  end

  assign scan_settling = scan_phase == SCAN_SETTLE;
  assign scan_begin_next = scan_settling && &scan_timer[3:0];

  always_ff @(posedge sclk) begin
    scan_begin <= scan_begin_next;
    scan_step_end <= 1'b0;
    scan_finish <= 1'b0;
    scan_move <= 1'b0;
    pass_start <= 1'b0;
    scan_timer <= scan_timer + 1'b1;
    if (scan_step_end) scan_step <= scan_step + 1'b1;

    case (scan_phase)
      // the lanes' busy flags are seen two cycles after a finish
      SCAN_IDLE: begin
        if (scan_timer[1]) scan_timer <= scan_timer;
        if (scan_timer[1] && any_busy) begin
          scan_load <= 1'b1;
          scan_timer <= '0;
          scan_phase <= SCAN_LOAD;
        end
      end

      SCAN_LOAD:
        if (&scan_timer[3:0]) begin
          scan_load <= 1'b0;
          scan_timer <= '0;
          scan_phase <= SCAN_SETTLE;
        end

      SCAN_SETTLE:
        if (&scan_timer[3:0]) begin
          scan_expired <= 1'b0;
          scan_timer <= '0;
          scan_phase <= SCAN_MEASURE;
        end

      // the update pass runs during the move and settle of the next step
      SCAN_MEASURE: begin
        if (&scan_timer) scan_expired <= 1'b1;
        if (all_done && !scan_begin) begin
          scan_step_end <= 1'b1;
          pass_start <= 1'b1;
          scan_timer <= '0;
          if (&scan_step) begin
            scan_load <= 1'b1;
            scan_phase <= SET_LOAD;
          end else begin
            scan_phase <= SCAN_MOVE;
          end
        end
      end

      // four taps per step, one MOVE edge every other cycle
      SCAN_MOVE, SET_MOVE: begin
        scan_move <= !scan_timer[0];
        if (&scan_timer[2:0]) begin
          scan_timer <= '0;
          if (scan_phase == SCAN_MOVE) begin
            scan_phase <= SCAN_SETTLE;
          end else begin
            scan_step <= scan_step + 1'b1;
            pass_start <= !(&scan_step);
            scan_phase <= (&scan_step) ? SET_SETTLE : SET_CHECK;
          end
        end
      end

      // long enough for the last update pass
      SET_LOAD:
        if (&scan_timer[3:0]) begin
          scan_load <= 1'b0;
          pass_start <= 1'b1;
          scan_timer <= '0;
          scan_phase <= SET_CHECK;
        end

      // the pass reads from the second cycle, clears its last flag two cycles
      // after its last read, and any_moving shows it a cycle later
      SET_CHECK:
        if (scan_timer == 7'd16) begin
          scan_timer <= '0;
          scan_phase <= any_moving ? SET_MOVE : SET_SETTLE;
        end

      default:
        if (&scan_timer[3:0]) begin
          scan_finish <= 1'b1;
          scan_timer <= '0;
          scan_phase <= SCAN_IDLE;
        end
    endcase

    if (bank_reset) begin
      scan_phase <= SCAN_IDLE;
      scan_timer <= '0;
      scan_step <= '0;
      scan_load <= 1'b0;
      scan_expired <= 1'b0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    link_rx_lane u_lane (
      .clk(sclk), .eclk(eclk), .rst(bank_reset), .capture_reset(rx_rst), .pad(rx_pad[l]),
      .slot_marker(marker), .slot_cut(lane_cut[l]), .slot_cut_next(cut_next), .window_open(lane_window_open[l]), .window_close(window_close),
      .window_tag(window_tag[3:0]), .window_event(window_event),
      .table_address(table_address[l]), .table_data(table_data[l]),
      .scan_load(scan_load), .scan_move(scan_move), .scan_begin(lane_scan_begin[l]), .scan_expired(scan_expired),
      .scan_step_end(scan_step_end), .scan_finish(scan_finish),
      .scan_found(scan_found[l]), .scan_moving(scan_moving[l]),
      .scan_busy(lane_busy[l]), .scan_done(lane_done[l]), .scan_errors(lane_errors[l]),
      .hit_write(hit_write[l]), .hit_next_frame(hit_next_frame[l]), .frame_next(frame_next[l]),
      .skip_next(skip_next[l]), .hit_tag(hit_tag[l]), .hit_index(hit_index[l]),
      .hit_used(hit_used[l]), .hit_word(hit_word[l]),
      .status_write(status_write[l]), .status_tag(status_tag[l]), .status_code(status_code[l]),
      .aligned(rx_aligned[l]));
  end

  // Write progress. A lane hands over eleven-bit positions {tag, index}, with
  // the hits at index 0 to 7 and the status at 8; 9 to 15 are passed
  // without data. accept_position is the next position a lane may hand over,
  // and write_gray the Gray code of the first one the core may not read yet,
  // taken from it a cycle later once the RAM or the status store holds
  // everything below it. A hit waits in the lane's output registers while
  // pending, which the lane holds for at least four link cycles, and the
  // loopback testbench checks it. Positions carry the whole 7-bit slot tag, so
  // the core's compares reach 64 slots either way, while the deskew RAM and
  // the status stores are addressed by the tag's low four bits.
  logic        running;
  logic        turn;
  logic [10:0] accept_position [LANES];
  logic [10:0] write_gray [LANES];
  logic        pending [LANES];
  lane_status_t status_store_read [LANES];
  slot_tag_t   status_read_tag;

`ifndef SYNTHESIS
  // slot tag of every deskew RAM entry and status store entry, for the checks
  // of the core side
  slot_tag_t  entry_slot [LANES][128];
  slot_tag_t  status_entry_slot [LANES][16];
`endif

  logic        running_next;

  assign running_next = !link_buffer_reset && (running || (marker && core_ready_sync[1]));

  always_ff @(posedge sclk) begin
    turn <= !turn;
    running <= running_next;
    if (bank_reset) turn <= 1'b0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_progress
    logic lane_turn;
    assign lane_turn = (l < PAIRS) ? !turn : turn;

    // Each lane and its progress logic read their own copies of running,
    // slot_cut, window_open and scan_begin, which spares the routes from one
    // register to all twelve lanes. A copy takes the next value of its
    // register, and the keep attribute stops Yosys from merging the copies.
    logic lane_running, cut_copy, window_copy, scan_copy;

    (* keep *) always_ff @(posedge sclk) begin
      lane_running <= running_next;
      cut_copy <= cut_next && !bank_reset;
      window_copy <= window_open_next;
      scan_copy <= scan_begin_next;
    end

    assign lane_cut[l] = cut_copy;
    assign lane_window_open[l] = window_copy;
    assign lane_scan_begin[l] = scan_copy;

`ifndef SYNTHESIS
    always_ff @(posedge sclk) begin
      if (lane_running !== running) $error("link_rx_bank: lane %0d running copy differs", l);
      if (lane_cut[l] !== slot_cut) $error("link_rx_bank: lane %0d cut copy differs", l);
      if (reset_seen && (lane_window_open[l] !== window_open || lane_scan_begin[l] !== scan_begin))
        $error("link_rx_bank: lane %0d window or scan copy differs", l);
    end
`endif

    // Steps. A hit taken steps the position by one. The status at index 8 and
    // every step from an index whose low three bits are zero go to index 15,
    // which changes one bit of the Gray code as a step by one does, and index
    // 15 steps on to the next slot at once.
    //
    // Cut slots. A lane lags the slot window by at most one slot, so at a cut
    // its accept position lies in the cut slot (window_tag), at the start of
    // the new one, or in the slot before (window_previous), whose frame it
    // still finishes. A position in a cut slot fills up to the start of the
    // newest slot without data, which takes two link cycles for a whole slot,
    // so the fill outruns a burst of syncs. accept_held marks a position in the
    // slot before, which starts to fill when it enters the cut slot. A cut
    // slot's status is not written, because the core ends the reads of a cut
    // slot with rx_read_stop and never presents its status.
    //
    // The compares at a cut take the tags' low two bits, which tell the slot
    // before, the cut slot and the new one apart, and the fill's end compares
    // the low four, because no lane lags the newest slot by 16 slots. The
    // checks below compare the whole tags.
    logic [3:0]  newest_tag;
    logic        newest_match, at_status, at_first;
    logic        hit_match, frame_match, skip_match;
    logic        hit_taken, status_taken, crossing;
    logic        in_cut, before_cut, filled;
    logic        at_first_next, newest_match_next, crossing_ahead;
    // Kept as nets, so that synthesis makes the lane's late hit and status
    // writes the last terms before the enables of the progress registers.
    (* keep *) logic step, advance;
    (* keep *) logic sample_match, copy_match, sample_filled, copy_filled;
    logic        filling, accept_held;
    logic [10:0] accept_next;

    // A lane hands over its status right after its last hit, so the status
    // is taken at index 8 without a compare of its tag, which the check
    // below makes. at_status marks index 8 reached by the last hit, and
    // at_first index 0 reached by a start or from index 15, and crossing
    // index 15, so no index compare lies on the path into accept_position.
    // filled is newest_match && at_first, registered from their next values.
    // A fill passes index 8 without at_status, because it takes no status.
    assign hit_taken = hit_write[l] && hit_match;
    assign status_taken = status_write[l] && at_status;
    assign step = crossing || (filling && !pending[l] && !filled);
    assign advance = hit_taken || status_taken || step;
    assign in_cut = accept_position[l][5:4] == window_tag[1:0];
    assign before_cut = accept_position[l][5:4] == window_previous[1:0];
    // Only a fill and the status leave index 0 or 8 for 15, and no hit comes
    // during a fill. The tag steps only from index 15, which crossing marks,
    // and its increment is spelt out, because a carry chain for it costs more.
    logic [6:0] tag_carry, tag_next;

    always_comb begin
      tag_carry[0] = crossing;
      for (int b = 1; b < 7; b++) tag_carry[b] = tag_carry[b - 1] && accept_position[l][3 + b];
      tag_next = accept_position[l][10:4] ^ tag_carry;
    end

    assign accept_next = (accept_position[l][2:0] == 3'd0 && (accept_position[l][3] || filling))
                         ? {accept_position[l][10:4], 4'hF} : {tag_next, accept_position[l][3:0] + 1'b1};
    assign crossing_ahead = (accept_position[l][2:0] == 3'd0 && (accept_position[l][3] || filling)) ||
                            accept_position[l][3:0] == 4'hE;

    // The fill compares with the lane's own copy of marker_tag's low bits,
    // kept apart from the other lanes' copies as above.
    // newest_match, the compare of accept_position's tag with it, is made a
    // cycle ahead: the tag steps only from index 15, which always steps on,
    // and the copy only with a slot start.
    // Both compares and both values of filled are made, and slot_start, which
    // comes late and fans out to every lane, picks one in the last LUT.
    always_comb begin
      at_first_next = at_first;
      if (marker && !lane_running && core_ready_sync[1]) at_first_next = 1'b1;
      else if (lane_running && advance) at_first_next = crossing;
      sample_match = tag_next[3:0] == tag_sample[3:0] || (marker && !lane_running);
      copy_match = tag_next[3:0] == newest_tag || (marker && !lane_running);
      sample_filled = sample_match && at_first_next;
      copy_filled = copy_match && at_first_next;
      newest_match_next = slot_start ? sample_match : copy_match;
    end

    (* keep *) always_ff @(posedge sclk)
      if (slot_start) newest_tag <= tag_sample[3:0];

    always_ff @(posedge sclk) begin
      newest_match <= newest_match_next;
      at_first <= at_first_next;
      filled <= slot_start ? sample_filled : copy_filled;
    end

`ifndef SYNTHESIS
    always_ff @(posedge sclk) begin
      if (lane_running && newest_tag !== marker_tag[3:0]) $error("link_rx_bank: lane %0d newest tag copy differs", l);
      if (lane_running && newest_match !== (accept_position[l][7:4] == newest_tag))
        $error("link_rx_bank: lane %0d newest tag compared ahead differs", l);
      if (lane_running && filled !== (newest_match && at_first))
        $error("link_rx_bank: lane %0d filled differs from its terms", l);
      if (lane_running && (at_first !== (accept_position[l][3:0] == 4'd0) ||
                           crossing !== (&accept_position[l][3:0]) ||
                           (at_status && accept_position[l][3:0] != 4'd8) ||
                           (!at_status && !filling && accept_position[l][3:0] == 4'd8)))
        $error("link_rx_bank: lane %0d index flags differ from position %0d", l, accept_position[l]);
      if (lane_running && status_taken && status_tag[l] != accept_position[l][7:4])
        $error("link_rx_bank: lane %0d status of tag %0d at position %0d", l, status_tag[l], accept_position[l]);
    end
`endif

    // The accept compare is made ahead, on the positions that the lane loads
    // with its next hit from a frame or from a skip, each compared two cycles
    // ahead with the tag's low four bits, and the lane's select picks one of
    // the results a cycle ahead. The positions and accept_position do not move
    // in the two cycles before a hit that they could match: a frame's hits are
    // at least seven link cycles apart and a skip's four, an accepted hit is
    // pending for at least the next cycle, a status comes at least two symbols
    // after the last hit and the next slot's first hit later still, a fill
    // waits for the pending hit and ends long before the new slot's first hit,
    // and a lane's first hit comes long after a start. The check below stops a
    // simulation in which the compare ahead differs from the compare on the
    // hit itself.
    always_ff @(posedge sclk) begin
      frame_match <= !accept_position[l][3] && frame_next[l] == {accept_position[l][7:4], accept_position[l][2:0]};
      skip_match <= !accept_position[l][3] && skip_next[l] == {accept_position[l][7:4], accept_position[l][2:0]};
      hit_match <= hit_next_frame[l] ? frame_match : skip_match;
    end

`ifndef SYNTHESIS
    always_ff @(posedge sclk)
      if (lane_running && hit_write[l] && hit_match !=
          ({hit_tag[l], 1'b0, hit_index[l]} == accept_position[l][7:0]))
        $error("link_rx_bank: lane %0d hit accept compared ahead differs", l);
`endif

    always_ff @(posedge sclk) begin
      if (marker && !lane_running && core_ready_sync[1]) begin
        accept_position[l] <= {marker_tag, 4'd0};
        at_status <= 1'b0;
        crossing <= 1'b0;
        pending[l] <= 1'b0;
        filling <= 1'b0;
        accept_held <= 1'b0;
      end else if (lane_running) begin
        if (lane_turn && pending[l]) pending[l] <= 1'b0;
        if (hit_taken) pending[l] <= 1'b1;
        if (advance) accept_position[l] <= accept_next;
        if (advance) crossing <= crossing_ahead;
        at_status <= hit_taken ? accept_position[l][2:0] == 3'd7 : at_status && !status_taken && !step;

        if ((lane_cut[l] && in_cut && !accept_held && !crossing) ||
            (crossing && (accept_held || (lane_cut[l] && before_cut))))
          filling <= 1'b1;
        else if (filled)
          filling <= 1'b0;
        if (crossing)
          accept_held <= 1'b0;
        else if (lane_cut[l] && before_cut && !filling)
          accept_held <= 1'b1;
      end
      if (link_buffer_reset) pending[l] <= 1'b0;

      // At a start the count jumps to the new slot a cycle late, and the core
      // trusts it only once it has seen running, two core cycles later still.
      if (!pending[l] || lane_turn) write_gray[l] <= accept_position[l] ^ (accept_position[l] >> 1);
    end

`ifndef SYNTHESIS
    // The narrow compares agree with the whole tags, a lane takes nothing
    // while it fills, and every cut is passed before the next full slot's
    // marker.
    slot_tag_t pending_slot;

    always_ff @(posedge sclk) begin
      if (hit_taken) pending_slot <= accept_position[l][10:4];
      if (running && pending[l] && lane_turn) entry_slot[l][{hit_tag[l], hit_index[l]}] <= pending_slot;
      if (lane_running && lane_cut[l] && !filling && !accept_held &&
          (in_cut != (accept_position[l][10:4] == window_tag) ||
           before_cut != (accept_position[l][10:4] == window_previous)))
        $error("link_rx_bank: lane %0d accept position %0d is not within a slot of the cut", l, accept_position[l]);
      if (lane_running && filling && (accept_position[l][7:4] == newest_tag) != (accept_position[l][10:4] == marker_tag))
        $error("link_rx_bank: lane %0d fills from 16 slots or more behind", l);
      if (lane_running && filling && (hit_taken || status_taken))
        $error("link_rx_bank: lane %0d took a hit or status while it fills", l);
      if (lane_running && marker && !lane_cut[l] && (filling || accept_held))
        $error("link_rx_bank: lane %0d still in a cut slot at the next full slot's marker", l);
    end
`endif

    // Status store of the lane, one per lane so that it maps to LUT RAM,
    // written on the link side and read asynchronously on the core side. The
    // write is registered and lands in the same edge as the write_gray step
    // that shows it.
    lane_status_t status_store [16];
    logic         store_write;
    logic [3:0]   store_address;
    lane_status_t store_data;

    always_ff @(posedge sclk) begin
      store_write <= lane_running && status_taken;
      store_address <= accept_position[l][7:4];
      store_data <= status_code[l];
      if (store_write) status_store[store_address] <= store_data;
    end

`ifndef SYNTHESIS
    slot_tag_t store_slot;

    always_ff @(posedge sclk) begin
      store_slot <= accept_position[l][10:4];
      if (store_write) status_entry_slot[l][store_address] <= store_slot;
    end
`endif

    assign status_store_read[l] = status_store[status_read_tag[3:0]];
  end

  // ---------------------------------------------------------------- core side

  logic [1:0] link_reset_sync;
  logic       core_buffer_reset;
  logic [2:0] running_sync;
  logic [10:0] write_sync [LANES][2];
  logic [10:0] write_core [LANES];

  always_ff @(posedge clk_core or posedge rx_rst)
    if (rx_rst) link_reset_sync <= 2'b11;
    else        link_reset_sync <= {link_reset_sync[0], 1'b0};

  assign core_buffer_reset = rst_core || link_reset_sync[1];

  always_ff @(posedge clk_core or posedge core_buffer_reset)
    if (core_buffer_reset) begin
      core_ready <= 1'b0;
      running_sync <= '0;
    end else begin
      core_ready <= 1'b1;
      running_sync <= {running_sync[1:0], running};
    end

  // A link-side reset holds the progress seen by the core until the next
  // statuses have been presented, and a read that starts meanwhile is not
  // trusted.
  logic progress_hold;
  logic [2:0] status_timer;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)                 progress_hold <= 1'b0;
    else if (link_reset_sync[1])  progress_hold <= 1'b1;
    else if (status_timer == 3'd1) progress_hold <= 1'b0;

  for (genvar l = 0; l < LANES; l++) begin : g_sync
    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) begin
        write_sync[l][0] <= '0;
        write_sync[l][1] <= '0;
      end else if (!link_reset_sync[1] && !progress_hold) begin
        write_sync[l][0] <= write_gray[l];
        write_sync[l][1] <= write_sync[l][0];
      end
    assign write_core[l] = 11'(from_gray(16'(write_sync[l][1])));
  end

  // read sequence: read_cycle is the window cycle plus 4, and the RAM address
  // for window cycle c goes out in window cycle c - 1
  logic [5:0] read_cycle;
  logic       read_active;
  slot_tag_t  read_tag;
  logic       read_trusted;
  logic [2:0] issue_phase;          // window cycle mod 5
  logic [3:0] issue_hit;            // window cycle div 5
  logic       issue_active;
  logic       read_cut;
  logic [LANES-1:0] lane_late;

  assign issue_active = read_active && read_cycle >= 6'd3 && issue_hit <= 4'd7;
  assign read_cut = link_reset_sync[1] && !(read_active && issue_hit[3]);

  always_ff @(posedge clk_core) begin
    if (read_active && read_cycle != 6'd63) read_cycle <= read_cycle + 1'b1;
    if (read_active && read_cycle >= 6'd3) begin
      if (issue_phase == 3'd4) begin
        issue_phase <= '0;
        if (issue_hit != 4'd15) issue_hit <= issue_hit + 1'b1;
      end else begin
        issue_phase <= issue_phase + 1'b1;
      end
    end
    if (rx_read_start) begin
      read_active <= 1'b1;
      read_cycle <= 6'd1;
      read_tag <= rx_read_tag;
      read_trusted <= running_sync[2] && !progress_hold;
      issue_phase <= '0;
      issue_hit <= '0;
    end
    if (rst_core || read_cut || rx_read_stop) begin
      read_active <= 1'b0;
      read_cycle <= '0;
      read_trusted <= 1'b0;
    end
  end

  // Deskew RAMs, lanes m and m+6 share one. An entry is addressed by the low
  // four bits of its slot's tag and is reused 16 slot starts later. A slot
  // that is read has run its full 48 core cycles, so the next slot with the
  // same low bits starts at least 48 + 15 * 2 = 78 core cycles after its
  // marker, after its last hit read (core cycle 61) and its status (70). The
  // status stores are addressed in the same way.
  logic [PAIRS-1:0] issue_second;
  logic [LANES-1:0] issue_lane, issue_lane_q;
  logic [LANES-1:0] issue_written, issue_written_q;
  logic [10:0]      check_position;
  logic [24:0]      read_data [PAIRS];

  function automatic logic [2:0] lane_group(input int local_lane);
    return 3'((FIRST_LANE + local_lane) / 5);
  endfunction

  // One written test per lane serves the hit reads and, in a cycle without
  // them, the status (position 8 of its slot).
  assign check_position = (status_timer == 3'd2) ? {status_read_tag, 4'd8} : {read_tag, 1'b0, issue_hit[2:0]};

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      logic [10:0] distance;
      issue_lane[m] = issue_active && lane_group(m) == issue_phase;
      distance = check_position - write_core[m];
      issue_written[m] = distance[10];
    end
    for (int e = 0; e < PAIRS; e++) issue_second[e] = issue_lane[e + PAIRS];
  end

  for (genvar e = 0; e < PAIRS; e++) begin : g_ram
    logic [24:0] memory [256];
    logic        write_enable;
    logic [7:0]  write_address;
    logic [24:0] write_data;

    always_comb begin
      if (!turn) begin
        write_enable = running && pending[e];
        write_address = {1'b0, hit_tag[e], hit_index[e]};
        write_data = {hit_used[e], hit_word[e]};
      end else begin
        write_enable = running && pending[e + PAIRS];
        write_address = {1'b1, hit_tag[e + PAIRS], hit_index[e + PAIRS]};
        write_data = {hit_used[e + PAIRS], hit_word[e + PAIRS]};
      end
    end

    always_ff @(posedge sclk)
      if (write_enable) memory[write_address] <= write_data;

    logic [24:0] read_register;

    always_ff @(posedge clk_core)
      read_register <= memory[{issue_second[e], read_tag[3:0], issue_hit[2:0]}];

    assign read_data[e] = read_register;
  end

  // The RAM output register presents the hit word, so the valid flag is the
  // only logic after it. That keeps the address one cycle closer to the
  // window cycle and gives the latest lanes a core cycle more.
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      rx_hit_valid[m] = issue_lane_q[m] && read_trusted && lane_enable[m] && issue_written_q[m] &&
                        !lane_late[m] && read_data[m % PAIRS][24];
      rx_hit_word[m] = read_data[m % PAIRS][23:0];
    end
  end

  always_ff @(posedge clk_core) begin
    issue_lane_q <= issue_lane;
    issue_written_q <= issue_written;
    for (int m = 0; m < LANES; m++)
      if (issue_lane_q[m] && !issue_written_q[m]) lane_late[m] <= 1'b1;
    if (rx_read_start) lane_late <= '0;
    if (rst_core || read_cut || rx_read_stop) issue_lane_q <= '0;
  end

`ifndef SYNTHESIS
  // A hit that the core takes as written must be the read slot's entry.
  slot_tag_t issue_entry [LANES];
  slot_tag_t issue_slot;

  always_ff @(posedge clk_core) begin
    issue_slot <= read_tag;
    for (int m = 0; m < LANES; m++) begin
      issue_entry[m] <= entry_slot[m][{read_tag[3:0], issue_hit[2:0]}];
      if (issue_lane_q[m] && issue_written_q[m] && read_trusted && issue_entry[m] != issue_slot)
        $error("link_rx_bank: lane %0d read slot %0d from an entry of slot %0d", m, issue_slot, issue_entry[m]);
    end
  end
`endif

  // Status, copied when the hit reads end and presented in window cycle 48.
  // The status store is read only behind the synchronised progress, like the
  // deskew RAM, so an entry is never taken while it is written.
  logic             status_trusted;
  logic [LANES-1:0] status_late;
  logic [LANES-1:0] status_written;

  always_ff @(posedge clk_core) begin
    rx_status_valid <= 1'b0;
    if (status_timer != 0) status_timer <= status_timer - 1'b1;
    if (read_active && read_cycle == 6'd47) begin
      status_timer <= 3'd4;
      status_read_tag <= read_tag;
      status_trusted <= read_trusted;
      status_late <= lane_late;
    end
    if (status_timer == 3'd2) status_written <= issue_written;
    if (status_timer == 3'd1) begin
      rx_status_valid <= 1'b1;
      for (int m = 0; m < LANES; m++) begin
        if (!lane_enable[m])                                               rx_status[m] <= LANE_DISABLED;
        else if (!status_trusted || status_late[m] || !status_written[m])  rx_status[m] <= LANE_MISSING;
        else                                                               rx_status[m] <= status_store_read[m];
      end
    end
    if (rst_core) begin
      status_timer <= '0;
      rx_status_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // and a status presented from the store the read slot's status
  slot_tag_t status_entry [LANES];

  always_ff @(posedge clk_core)
    for (int m = 0; m < LANES; m++) begin
      if (status_timer == 3'd1) status_entry[m] <= status_entry_slot[m][status_read_tag[3:0]];
      if (rx_status_valid && lane_enable[m] && status_trusted && !status_late[m] && status_written[m] &&
          status_entry[m] != status_read_tag)
        $error("link_rx_bank: lane %0d presented slot %0d's status from an entry of slot %0d", m,
               status_read_tag, status_entry[m]);
    end
`endif

endmodule

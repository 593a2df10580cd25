// Eight output lanes: record buffer from the core, framing, 8b/10b and 4:1 output.
// The core writes each record by slot tag into block RAMs, three per lane,
// which the link side reads a byte per lane and symbol, and publishes its
// write progress as a Gray count, one seed position per core cycle. The
// transmit side places output frame n three slots after the marker of slot n,
// on the symbol grid of that marker's slot phase, so a restart of the slot
// timing does not move the frames already on their way. A frame that is due
// cuts off any frame still being sent. A transmit reset cuts the frame being
// sent, and frames go out again from the first marker after it, while the
// schedule keeps the slots in flight. A frame whose record is not in the
// buffer in time goes out flushed, and one whose header has left with its
// record is finished from the buffer even if a reset flushes it meanwhile.
// A seed group still missing at its turn is sent under an inverted CRC.
module link_tx import seeder_pkg::*; import link_code_pkg::*; (
  output logic [7:0]    tx_pad,
  input  logic          eclk, sclk, tx_rst, schedule_rst,
  input  logic          m_slot_start,
  input  logic [15:0]   m_slot_event,
  input  logic [2:0]    m_slot_phase,
  input  slot_tag_t     m_slot_tag,
  input  logic          clk_core, rst_core,
  input  logic          tx_record_valid,
  input  slot_tag_t     tx_record_tag,
  input  event_word_t   tx_event_word,
  input  logic [23:0]   tx_lane_flags,
  input  seed_word_t    tx_seeds [32],
  output logic          flushed_toggle
);

  localparam int LANES = 8;

  // ---------------------------------------------------------------- core side

  logic [1:0] link_reset_sync;
  logic       core_buffer_reset;
  logic [1:0] link_ready_sync;
  logic       link_ready;

  always_ff @(posedge clk_core or posedge tx_rst)
    if (tx_rst) link_reset_sync <= 2'b11;
    else        link_reset_sync <= {link_reset_sync[0], 1'b0};

  assign core_buffer_reset = rst_core || link_reset_sync[1];

  always_ff @(posedge clk_core or posedge core_buffer_reset)
    if (core_buffer_reset) link_ready_sync <= 2'b00;
    else                   link_ready_sync <= {link_ready_sync[0], link_ready};

  // Slots with a record. A marker less than a slot after the one before has
  // cut that slot short, and the core drops its event. A slot that has run a
  // whole slot long is kept, and its tag and time go into a queue, where it
  // waits for its record until core cycle 156 of its slot. Kept slots start at
  // least a slot apart and leave the queue within 109 cycles, so at most three
  // are queued. Nothing here is cleared by a core or transmit reset, because
  // the markers go on through both, and the writer needs to know the kept
  // slots after the reset.
  localparam int RECORD_MISSING = 156;
  localparam int KEPT_WAIT = RECORD_MISSING - (SLOT_CORE_CYCLES - 1);

  logic        marker_start = 1'b0, marker_start_last = 1'b0;
  slot_tag_t   marker_tag = '0;
  logic        marker_tag_last = 1'b0;
  logic        core_marker;
  logic [5:0]  core_slot_cycle = 6'd63;
  logic [7:0]  core_time = '0;
  slot_tag_t   kept_tag [4];
  logic [7:0]  kept_due [4];
  logic [3:0]  kept_due_now = '0;
  logic [2:0]  kept_write = '0, kept_read = '0;
  logic        kept_push, kept_pop, kept_valid, kept_missing;
  slot_tag_t   kept_head;

  assign core_marker = slot_begins(marker_start, marker_start_last, marker_tag[0], marker_tag_last);
  assign kept_push = core_slot_cycle == 6'(SLOT_CORE_CYCLES - 1) && !core_marker;
  assign kept_valid = kept_write != kept_read;
  assign kept_head = kept_tag[kept_read[1:0]];
  assign kept_missing = kept_valid && kept_due_now[kept_read[1:0]];

  always_ff @(posedge clk_core) begin
    marker_start <= m_slot_start;
    marker_start_last <= marker_start;
    marker_tag <= m_slot_tag;
    marker_tag_last <= marker_tag[0];
    core_time <= core_time + 1'b1;
    if (core_marker) core_slot_cycle <= 6'd1;
    else if (core_slot_cycle != 6'd63) core_slot_cycle <= core_slot_cycle + 1'b1;
    // The head's record is missing from the cycle KEPT_WAIT after its push,
    // which kept_due_now marks for one cycle. The head leaves the queue in
    // that cycle at the latest, so every later entry is still waiting when it
    // becomes the head.
    for (int i = 0; i < 4; i++) kept_due_now[i] <= kept_due[i] == core_time;
    if (kept_push) begin
      kept_tag[kept_write[1:0]] <= marker_tag;
      kept_due[kept_write[1:0]] <= core_time + 8'(KEPT_WAIT - 1);
      kept_due_now[kept_write[1:0]] <= 1'b0;
      kept_write <= kept_write + 1'b1;
    end
    if (kept_pop) kept_read <= kept_read + 1'b1;
  end

  // Record writer. A record goes into the buffer by the low bits of its tag
  // as it arrives, its header and seed groups 0 and 1 in the cycle of
  // tx_record_valid and groups 2 and 3 in the next, whatever the writer's
  // state, so that the write enables stay off the writer's decisions. The
  // writer stands at a slot tag (write_tag) and announces that slot's record
  // from the cycle of tx_record_valid on, one group per core cycle, so every
  // group is in the buffer by the time it is announced. A slot that is not
  // queued and lies behind the latest marker was cut, and
  // a queued slot whose record is missing gets an empty header. The writer
  // passes either in one cycle. A record for a later tag than the writer's is
  // held, and the writer passes every slot before it, as for a missing record.
  // The link side learns the progress as the sum of two Gray counts, the
  // groups written (position_count) and four positions for every slot passed
  // (skip_count). Both only increase and step at most once per cycle, so the
  // sum of their synchronised samples is never ahead of the writes. The buffer holds four records by the low tag
  // bits, which is enough because a record is sent within one slot of its
  // arrival and kept slots are at least a slot apart.
  logic        core_running;
  logic        writing, record_start, record_here, record_ahead, record_held;
  logic        write_direct, record_now, record_header, seed_second;
  logic        slot_queued, skip_slot, write_step, write_behind;
  slot_tag_t   write_tag, record_lead;
  logic [1:0]  write_group;
  logic [8:0]  write_position;         // {tag, group}
  logic [8:0]  position_count, position_step, position_gray;
  slot_tag_t   skip_count, skip_step, skip_gray;

  assign write_position = {write_tag, write_group};
  assign record_lead = tx_record_tag - write_tag;
  assign record_here = (tx_record_valid || record_held) && tx_record_tag == write_tag;
  assign record_ahead = tx_record_valid && record_lead != '0 && !record_lead[SLOT_TAG_BITS-1];
  assign record_start = !writing && !core_running && tx_record_valid && link_ready_sync[1];
  assign write_direct = !writing && core_running && record_here;
  assign slot_queued = kept_valid && kept_head == write_tag;
  assign skip_slot = !writing && core_running && !record_here &&
                     (record_held || record_ahead || (slot_queued ? kept_missing : write_behind));
  assign record_now = writing || write_direct;
  assign record_header = record_now && write_group == 2'd0;
  assign kept_pop = kept_missing || (slot_queued && (record_header || skip_slot));
  assign write_step = skip_slot || (writing && write_group == 2'd3);
  assign position_step = position_count + 1'b1;
  assign skip_step = skip_count + 1'b1;

  // At the start the slot count jumps to the first record's tag while
  // core_running is still low, and core_running rises one cycle later, when
  // the counts move by one step only.
  always_ff @(posedge clk_core) begin
    if (record_start) begin
      writing <= 1'b1;
      write_tag <= tx_record_tag;
    end else if (write_direct) begin
      writing <= 1'b1;
      write_group <= 2'd1;
    end else if (writing) begin
      core_running <= 1'b1;
      write_group <= write_group + 1'b1;
      if (write_group == 2'd3) begin
        writing <= 1'b0;
        write_tag <= write_tag + 1'b1;
      end
    end else if (skip_slot) begin
      write_tag <= write_tag + 1'b1;
    end
    if (record_ahead && core_running && !writing) record_held <= 1'b1;
    if (write_direct) record_held <= 1'b0;
    // The writer's slot lies behind the marker of the cycle before, which
    // is never ahead of the latest one, so a marker only delays a pass by a
    // cycle. A jump at the start is followed by four cycles of writing.
    begin
      slot_tag_t lead;
      lead = marker_tag - write_tag;
      write_behind <= write_step ? (lead[SLOT_TAG_BITS-2:1] != '0 && !lead[SLOT_TAG_BITS-1]) || lead == SLOT_TAG_BITS'(64)
                                 : lead != '0 && !lead[SLOT_TAG_BITS-1];
    end
    if (record_now) begin
      position_count <= position_step;
      position_gray <= position_step ^ (position_step >> 1);
    end
    if (record_start) begin
      skip_count <= tx_record_tag;
      skip_gray <= tx_record_tag ^ (tx_record_tag >> 1);
    end else if (skip_slot) begin
      skip_count <= skip_step;
      skip_gray <= skip_step ^ (skip_step >> 1);
    end
    if (core_buffer_reset) begin
      writing <= 1'b0;
      core_running <= 1'b0;
      record_held <= 1'b0;
      write_group <= '0;
      position_count <= '0;
      skip_count <= '0;
      position_gray <= '0;
      skip_gray <= '0;
    end
  end

  // Header memory, with the tag that the link side checks against its frame.
  // A queued slot whose record is missing gets an empty header when it is
  // found missing, wherever the writer is, because a stale header of the
  // same low tag bits must not pass for it. The kept slot four tags before
  // it has sent its header by then.
  logic [71:0] header_memory [4];

  always_ff @(posedge clk_core) begin
    seed_second <= tx_record_valid;
    if (tx_record_valid)
      header_memory[tx_record_tag[1:0]] <= {1'b1, tx_record_tag, tx_lane_flags, tx_event_word};
    else if (kept_missing)
      header_memory[kept_head[1:0]] <= {1'b0, kept_head, tx_lane_flags, tx_event_word};
  end

  // ---------------------------------------------------------------- link side

  // Slot marker, sampled one link cycle after the machine edge that launches
  // it. Syncs on consecutive machine edges keep m_slot_start high, and each of
  // their slots shows as a step of the tag.
  logic        start_sample, start_previous;
  slot_tag_t   tag_sample;
  logic        tag_previous;
  logic [2:0]  phase_sample;
  logic [15:0] event_sample;
  logic        new_marker;

  assign new_marker = slot_begins(start_sample, start_previous, tag_sample[0], tag_previous);

  always_ff @(posedge sclk) begin
    start_sample <= m_slot_start;
    start_previous <= start_sample;
    tag_sample <= m_slot_tag;
    tag_previous <= tag_sample[0];
    phase_sample <= m_slot_phase;
    event_sample <= m_slot_event;
  end

  // Frame schedule. Frame n is placed 216 link cycles (three slots) after the
  // marker of slot n, where the marker of slot n+3 comes while the slot timing
  // runs on. The frames in flight so keep their time when a machine reset or
  // a sync restarts the slot timing. The schedule also runs on through a
  // transmit reset, so the markers of a burst of syncs during the reset still
  // take out the cut slots. Entries that come due from the reset until the
  // first marker after it are dropped, and one due in that marker's cycle is
  // sent. Only schedule_rst, asserted when the link clock may have stopped,
  // empties the schedule, because its due times are stale then.
  // A marker less than a slot after the previous one has cut that slot short.
  // Its event is dropped by the core, and its frame would overlap the frame
  // of the new slot, so it is taken out of the schedule.
  // Every entry keeps its slot's tag, phase and event number.
  //
  // Of the slots whose markers came within the last 216 cycles, at most two
  // were kept before the current one, so one of the four entries is free at
  // every marker, even counting the entries that are due or cut in that
  // cycle as taken. The free entry is therefore chosen a cycle ahead from the
  // registered flags (entry_take), the due time is formed a cycle ahead, and
  // a marker only enables the writes of one entry.
  // The due time is compared a cycle early into entry_match, so an entry holds
  // its due time minus one, and a new entry clears its match.
  localparam int FRAME_DELAY = 216;
  localparam int SLOT_LINK_CYCLES = 72;

  logic [8:0]  link_time;
  logic [8:0]  marker_due;
  logic [6:0]  slot_cycle;
  logic        slot_short;             // slot_cycle below a slot
  logic [3:0]  entry_pending, entry_match, entry_take;
  logic [8:0]  entry_due [4];
  slot_tag_t   entry_tag [4];
  logic [2:0]  entry_phase [4];
  logic [15:0] entry_event [4];        // LUT RAM
  logic [1:0]  take_index, marker_entry;
  logic        armed, armed_next;
  logic        schedule;
  slot_tag_t   schedule_tag;
  logic [1:0]  schedule_entry;
  logic [2:0]  schedule_phase;       // phase of slot n+3

  assign armed_next = !tx_rst && (armed || new_marker);

  always_ff @(posedge sclk) begin
    link_time <= link_time + 1'b1;
    marker_due <= link_time + 9'(FRAME_DELAY);
    slot_cycle <= new_marker ? 7'd1 : (slot_cycle == 7'd127) ? slot_cycle : slot_cycle + 1'b1;
    slot_short <= new_marker || (slot_short && slot_cycle != 7'(SLOT_LINK_CYCLES - 1));

    entry_take <= '0;
    take_index <= '0;
    for (int i = 3; i >= 0; i--)
      if (!entry_pending[i]) begin
        entry_take <= 4'(1 << i);
        take_index <= 2'(i);
      end

    armed <= armed_next;
    schedule <= 1'b0;
    for (int i = 0; i < 4; i++) begin
      entry_match[i] <= entry_due[i] == link_time;
      if (entry_pending[i] && entry_match[i]) begin
        entry_pending[i] <= 1'b0;
        schedule <= armed_next;
        schedule_tag <= entry_tag[i];
        schedule_entry <= 2'(i);
        schedule_phase <= entry_phase[i];
      end
    end
    if (new_marker) begin
      if (slot_short) entry_pending[marker_entry] <= 1'b0;
      marker_entry <= take_index;
    end
    for (int i = 0; i < 4; i++)
      if (new_marker && entry_take[i]) begin
        entry_pending[i] <= 1'b1;
        entry_due[i] <= marker_due;
        entry_match[i] <= 1'b0;
        entry_tag[i] <= tag_sample;
        entry_phase[i] <= (phase_sample >= 3'd2) ? phase_sample - 3'd2 : phase_sample + 3'd3;
      end
    if (schedule_rst) begin
      link_time <= '0;
      marker_due <= 9'(FRAME_DELAY - 1);
      slot_cycle <= 7'd127;
      slot_short <= 1'b0;
      entry_pending <= '0;
      armed <= 1'b0;
    end
  end

  // The event number is read in the cycle after its entry comes due, before
  // a marker can take the entry again.
  always_ff @(posedge sclk)
    if (new_marker) entry_event[take_index] <= event_sample;

  // buffer reset and progress from the core side
  logic [1:0]  core_reset_sync;
  logic        link_buffer_reset;
  logic [2:0]  running_sync;
  logic [8:0]  position_sync [2];
  slot_tag_t   skip_sync [2];
  logic [8:0]  write_link, skip_binary;

  always_ff @(posedge sclk or posedge rst_core)
    if (rst_core) core_reset_sync <= 2'b11;
    else          core_reset_sync <= {core_reset_sync[0], 1'b0};

  assign link_buffer_reset = tx_rst || core_reset_sync[1];
  assign skip_binary = 9'(from_gray(16'(skip_sync[1])));

  always_ff @(posedge sclk or posedge link_buffer_reset)
    if (link_buffer_reset) begin
      link_ready <= 1'b0;
      running_sync <= '0;
      position_sync[0] <= '0;
      position_sync[1] <= '0;
      skip_sync[0] <= '0;
      skip_sync[1] <= '0;
      write_link <= '0;
    end else begin
      link_ready <= 1'b1;
      running_sync <= {running_sync[1:0], core_running};
      position_sync[0] <= position_gray;
      position_sync[1] <= position_sync[0];
      skip_sync[0] <= skip_gray;
      skip_sync[1] <= skip_sync[0];
      write_link <= 9'(from_gray(16'(position_sync[1]))) + {skip_binary[6:0], 2'b00};
    end

  // A group counts as written when the writer is past it by less than half
  // the positions, 64 slots. After a burst of syncs the writer passes the cut
  // slots while the frame of the slot before them is still being sent, at one
  // slot per core cycle, and that frame's last group is checked some 40 core
  // cycles after the writer has left it.
  function automatic logic group_written(input logic [8:0] progress, input logic [8:0] position);
    logic [8:0] distance;
    distance = progress - position;
    return distance != 0 && !distance[8];
  endfunction

  // Symbol grid. In the schedule cycle, which is the cycle of the marker of
  // slot n+3 while the timing runs on, the gearbox works on slot word 5 (bits
  // 20 to 23), which reaches the pins three cycles later, so the remainder of
  // the current symbol must be 2 * phase bits, and the next symbol appended is
  // symbol 2 of the slot's grid. Frame n starts at grid symbol 9 of slot n+3
  // for phases 0 to 2 and at symbol 8 for phases 3 and 4.
  logic        anchored;
  logic [3:0]  remainder;
  logic        append;
  logic        frame_scheduled;
  logic [3:0]  symbols_to_frame;
  slot_tag_t   frame_tag;
  logic        in_frame;
  logic [4:0]  frame_symbol;       // frame symbol of the next append
  logic        frame_valid;
  logic        seed_late;
  logic [15:0] frame_event = '0;      // the initial value keeps the event RAM read asynchronous
  logic        record_present, header_present;
  logic [7:0]  record_byte [LANES], flushed_byte [LANES];
  logic        frame_next, frame_ahead;
  logic [39:0] flushed_word;

  assign flushed_word = {12'd0, 1'b1, 11'd0, frame_event};

  localparam logic [16:0] SPLIT_IDLE  = encode_split(1'b1, K28_5);
  localparam logic [16:0] SPLIT_START = encode_split(1'b1, K27_7);
  localparam logic [16:0] SPLIT_ZERO  = encode_split(1'b0, 8'h00);
  logic [1:0]  seed_position;
  logic        group_ready;
  logic        crc_invert;
  logic        schedule_append;
  logic [3:0]  schedule_remainder;

  assign schedule_remainder = {schedule_phase, 1'b0};
  assign schedule_append = schedule_remainder < 4'd4;

  // frame_next and frame_ahead are registers set from the countdown's next
  // state, so that the countdown compare stays out of the symbol path. They
  // mark the append of the start of frame and the one before it.
  always_ff @(posedge sclk) begin
    logic       scheduled_next;
    logic [3:0] countdown_next;
    scheduled_next = frame_scheduled;
    countdown_next = symbols_to_frame;
    if (append && frame_scheduled) begin
      if (symbols_to_frame == 0) scheduled_next = 1'b0;
      else                       countdown_next = symbols_to_frame - 1'b1;
    end
    if (schedule) begin
      scheduled_next = 1'b1;
      countdown_next = ((schedule_phase <= 3'd2) ? 4'd7 : 4'd6) - {3'd0, schedule_append};
    end
    if (tx_rst) scheduled_next = 1'b0;
    frame_next <= scheduled_next && countdown_next == 0;
    frame_ahead <= scheduled_next && countdown_next == 1;
  end

  // The record checks are registered and so decided a cycle ahead of their
  // use. The header's tag is compared one more cycle ahead into
  // header_match, which gives record_present the same result as a compare
  // in its own cycle, because a header is in the memory at least three link
  // cycles before write_link counts it, and frame_tag is set five symbols or
  // more before the header.
  logic header_match;

  always_ff @(posedge sclk) begin
    header_match <= header_memory[frame_tag[1:0]][71] && header_memory[frame_tag[1:0]][70:64] == frame_tag;
    record_present <= running_sync[2] && header_match && group_written(write_link, {frame_tag, 2'd0});
    // both header bytes are kept and record_present picks one, so the record
    // check stays off the byte registers
    for (int i = 0; i < LANES; i++) begin
      logic [71:0] header;
      header = header_memory[frame_tag[1:0]];
      record_byte[i] <= {header[40 + 3 * i +: 3], header[5 * i +: 5]};
      flushed_byte[i] <= {3'b000, flushed_word[5 * i +: 5]};
    end
    // A record valid in core cycle 153 has its last group announced at 157, before
    // the header is decided, so after a flush every group of a frame that has
    // its record is in the buffer. The check below covers this in simulation.
    group_ready <= !running_sync[2] || group_written(write_link, {frame_tag, seed_position});
    crc_invert <= frame_valid && seed_late;
  end

  // per-lane symbol state
  logic [13:0] lane_bits [LANES];
  logic        lane_rd [LANES];
  logic [7:0]  lane_crc [LANES];
  logic [3:0]  lane_word [LANES];

  // kind of the symbol to append next
  logic symbol_is_header, symbol_is_crc, symbol_starts_seed, symbol_is_seed, symbol_loads_crc;

  // The kind of the next symbol is kept in registers, updated at each append.
  // The seed position moves on as soon as its group has started, and only
  // serves the check that the group has been written.
  logic kind_header, kind_seed, kind_seed_start, kind_group_end, kind_crc_load, kind_crc;

  function automatic logic [5:0] symbol_kind(input logic [4:0] n);
    return {n == 5'd1, n >= 5'd2 && n <= 5'd25,
            n == 5'd2 || n == 5'd8 || n == 5'd14 || n == 5'd20,
            n == 5'd7 || n == 5'd13 || n == 5'd19, n == 5'd24, n == 5'd26};
  endfunction

  always_comb begin
    symbol_is_header = in_frame && !frame_next && kind_header;
    symbol_is_seed = in_frame && !frame_next && kind_seed;
    symbol_starts_seed = in_frame && !frame_next && kind_seed_start;
    symbol_is_crc = in_frame && !frame_next && kind_crc;
    symbol_loads_crc = in_frame && !frame_next && kind_crc_load;
  end

  // framing
  always_ff @(posedge sclk) begin
    // the countdown runs on every symbol, also while the previous frame ends
    if (append) begin
      if (in_frame) begin
        frame_symbol <= frame_symbol + 1'b1;
        {kind_header, kind_seed, kind_seed_start, kind_group_end, kind_crc_load, kind_crc} <=
          symbol_kind(frame_symbol + 1'b1);
        if (symbol_starts_seed && seed_position != 2'd3) seed_position <= seed_position + 1'b1;
        if (symbol_is_header) begin
          frame_valid <= header_present;
          seed_late <= 1'b0;
        end
        if (symbol_starts_seed && !group_ready) seed_late <= 1'b1;
        if (symbol_is_crc) in_frame <= 1'b0;
      end
      if (frame_next) begin
        frame_scheduled <= 1'b0;
        in_frame <= 1'b1;
        frame_symbol <= 5'd1;
        {kind_header, kind_seed, kind_seed_start, kind_group_end, kind_crc_load, kind_crc} <= 6'b100000;
        seed_position <= 2'd0;
      end else if (frame_scheduled) begin
        symbols_to_frame <= symbols_to_frame - 1'b1;
      end
    end

    // the schedule fixes the grid and places the frame
    if (schedule) begin
      frame_scheduled <= 1'b1;
      frame_tag <= schedule_tag;
      frame_event <= entry_event[schedule_entry];
      symbols_to_frame <= ((schedule_phase <= 3'd2) ? 4'd7 : 4'd6) - {3'd0, schedule_append};
      if (!anchored || remainder != schedule_remainder) begin
        in_frame <= 1'b0;
        frame_valid <= 1'b0;
      end
    end

    if (tx_rst) begin
      frame_scheduled <= 1'b0;
      in_frame <= 1'b0;
      frame_valid <= 1'b0;
      seed_late <= 1'b0;
    end
  end

  // Flushed frames for the core's counter, from the first record after
  // configuration on, so that the frames sent before the core has run are
  // not counted. The toggle has no reset and is read through two flip-flops.
  logic recorded = 1'b0;

  initial flushed_toggle = 1'b0;

  always_ff @(posedge sclk) begin
    if (running_sync[2]) recorded <= 1'b1;
    if (append && symbol_is_header && !header_present && recorded) flushed_toggle <= !flushed_toggle;
  end

  // Gearbox. The append is decided a cycle ahead into a register, because it
  // enables most of the symbol state. The remainder is below 4 in every cycle
  // with an append, so the lanes shift by its two low bits only.
  always_ff @(posedge sclk) begin
    logic       anchored_next;
    logic [3:0] remainder_next;
    anchored_next = anchored;
    remainder_next = remainder;
    if (anchored) remainder_next = (append ? remainder + 4'd10 : remainder) - 4'd4;
    if (schedule) begin
      anchored_next = 1'b1;
      if (!anchored || remainder != schedule_remainder)
        remainder_next = (schedule_append ? schedule_remainder + 4'd10 : schedule_remainder) - 4'd4;
    end
    if (tx_rst) begin
      anchored_next = 1'b0;
      remainder_next = '0;
    end
    anchored <= anchored_next;
    remainder <= remainder_next;
    append <= anchored_next && remainder_next < 4'd4;
  end

  // Seed fetch. Every lane reads its seed bytes from block RAM, one byte per
  // symbol, three appends ahead of the append that sends it. A RAM takes the
  // address at an append and holds its output until the next one, and the
  // fabric register behind it keeps the RAM's 5 ns clock-to-out off the
  // encoder. fetch_place counts {group, byte} of the symbol three after the
  // next one.
  //
  // The schedule moves frame_tag to the next frame during the last symbols of
  // the frame being sent, so the fetch takes the tag of the frame being sent
  // from send_tag, and frame_tag only for the first two seed bytes of the next
  // frame, which it fetches at the two appends before that frame's header.
  logic [1:0]  send_tag;
  logic [4:0]  fetch_place;
  logic [4:0]  fetch_address;          // {tag, group, byte bit 0}
  logic [1:0]  fetch_ram;              // byte / 2

  always_ff @(posedge sclk) begin
    logic [4:0] place;
    logic [1:0] tag;
    if (append) begin
      if (frame_next)                 fetch_place <= 5'b00_010;
      else if (fetch_place[2:0] == 5) fetch_place <= {fetch_place[4:3] + 2'd1, 3'd0};
      else                            fetch_place <= fetch_place + 5'd1;
    end
    if (frame_ahead || frame_next) begin
      place = {4'd0, frame_next};
      tag = frame_tag[1:0];
    end else begin
      place = fetch_place;
      tag = send_tag;
    end
    fetch_address <= {tag, place[4:3], place[0]};
    fetch_ram <= place[2:1];
    if (append && frame_next) send_tag <= frame_tag[1:0];
  end

  // Seed RAMs. RAM r of lane i holds seed bytes 2r and 2r+1 of the lane. The
  // core writes a record's groups two at a time, in the cycle of its arrival
  // and the next, so that every RAM input chooses between two seeds only, and the seed count is
  // applied on the link side. Only the RAM that holds the fetched byte reads,
  // the other two clear their output registers through the RAM's own reset,
  // and the lane ORs the three.
  logic [7:0]  ram_byte [LANES][3];

  for (genvar i = 0; i < LANES; i++) begin : g_seed
    for (genvar r = 0; r < 3; r++) begin : g_ram
      (* ram_style = "block" *) logic [7:0] memory [32];
      logic [7:0] read_byte;

      always_ff @(posedge clk_core)
        if (tx_record_valid || seed_second)
          for (int g = 0; g < 2; g++)
            for (int h = 0; h < 2; h++)
              memory[{tx_record_tag[1:0], seed_second, 1'(g), 1'(h)}] <=
                tx_seeds[{seed_second, 1'(g), 3'(i)}][40 - 16 * r - 8 * h +: 8];

      always_ff @(posedge sclk) begin
        if (append) read_byte <= (fetch_ram == 2'(r)) ? memory[fetch_address] : 8'd0;
        ram_byte[i][r] <= read_byte;
      end
    end
  end

  // Seed count. The count is taken from the header at the frame start. At
  // the header append each lane loads which of its four seeds are below it,
  // and steps on to the next seed at the end of each group.
  logic [5:0]  frame_count;
  logic [5:0]  header_count;
  logic [3:0]  group_used [LANES];
  logic [3:0]  seeds_used [LANES];
  logic [LANES-1:0] lane_used, lane_used_next;

  assign header_count = {record_byte[4][1:0], record_byte[3][4:1]};

  // seeds below the count, compared bit by bit to keep them off carry chains
  function automatic logic below_count(input logic [5:0] slot, input logic [5:0] count);
    logic below;
    below = 1'b0;
    for (int b = 0; b < 6; b++) below = (count[b] && !slot[b]) || (count[b] == slot[b] && below);
    return below;
  endfunction

  always_ff @(posedge sclk) begin
    if (append && frame_next) frame_count <= header_count;
    for (int i = 0; i < LANES; i++) begin
      for (int g = 0; g < 4; g++) group_used[i][g] <= below_count({1'b0, 2'(g), 3'(i)}, frame_count);
      if (append && kind_header)         seeds_used[i] <= group_used[i];
      else if (append && kind_group_end) seeds_used[i] <= seeds_used[i] >> 1;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_used
    assign lane_used[i] = seeds_used[i][0];
    assign lane_used_next[i] = !append ? seeds_used[i][0] : kind_header ? group_used[i][0] :
                               kind_group_end ? seeds_used[i][1] : seeds_used[i][0];
  end

  // Each lane has its own register of frame_valid && lane_used, formed from
  // their values after the append, so that the CRC and the zero seed symbols
  // take it without the route from frame_valid to all eight lanes. A frame
  // cut by a reset or a new grid does not clear it, because it is used only
  // after a header, whose append sets it again.
  logic             header_valid;
  logic [LANES-1:0] lane_shown;

  assign header_valid = (append && symbol_is_header) ? header_present : frame_valid;

  always_ff @(posedge sclk) lane_shown <= {LANES{header_valid}} & lane_used_next;

  // Each symbol is encoded up to its running disparity in the cycle before it
  // is appended. Appends are at least two cycles apart, so the register
  // always holds the symbol that follows the last append. Every source is
  // encoded into a register of its own beforehand, and only a multiplexer
  // sits in front of encoded_split.
  //
  // A lane's data byte moves one stage per append: fetched from the RAM, held
  // in data_in, encoded into split_data and sent from there, while data_now
  // holds the byte of the symbol about to be appended for the CRC.
  // crc_plain is worked out in every cycle from registers that change only at
  // an append, and the append takes the value of the cycle before, which has
  // no append. At the append of symbol 24, crc_plain has taken that symbol,
  // and data_in takes the CRC after symbol 25 in place of the next seed byte,
  // so the encoder has one source. The checks at the end of the module
  // compare these values in simulation.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [16:0] encoded_split;
    logic [16:0] split_header, split_flushed, split_data;
    logic [10:0] encoded;
    logic [7:0]  data_in = '0;
    logic [7:0]  data_now;
    logic [7:0]  header_sent;
    logic [7:0]  crc_plain = '0;
    logic [13:0] filled;

    // The header is encoded from record_byte, a cycle behind it. The header
    // word of a frame is written at least three link cycles before
    // record_present can pick it, so both cycles see the same word.
    always_ff @(posedge sclk) begin
      split_header <= encode_split(1'b0, record_byte[i]);
      split_flushed <= encode_split(1'b0, {3'b000, flushed_word[5 * i +: 5]});
      // The initial values of data_in and crc_plain keep Yosys from merging
      // them into the encoder's ROM as address registers, which would put the
      // table into the cycle before them.
      crc_plain <= crc8_byte(lane_crc[i], data_now & {8{lane_shown[i]}});
      if (append) begin
        data_in <= symbol_loads_crc ? crc8_byte(crc_plain, data_in & {8{lane_shown[i]}}) ^ {8{crc_invert}}
                                    : ram_byte[i][0] | ram_byte[i][1] | ram_byte[i][2];
        data_now <= data_in;
        split_data <= encode_split(1'b0, data_in);
      end

      if (frame_next)                     encoded_split <= SPLIT_START;
      else if (!in_frame)                 encoded_split <= SPLIT_IDLE;
      else if (kind_header)               encoded_split <= record_present ? split_header : split_flushed;
      else if (kind_seed && !lane_shown[i]) encoded_split <= SPLIT_ZERO;
      else                                encoded_split <= split_data;

      // the header byte that the CRC takes at the header append
      header_sent <= record_present ? record_byte[i] : flushed_byte[i];
    end

    if (i == 0) begin : g_present
      always_ff @(posedge sclk) header_present <= record_present;
    end

    assign encoded = encode_finish(encoded_split, lane_rd[i]);

    always_comb begin
      filled = lane_bits[i];
      if (append) filled = lane_bits[i] | ({encoded[9:0], 4'd0} >> remainder[1:0]);
    end

    always_ff @(posedge sclk) begin
      if (anchored) begin
        lane_bits[i] <= {filled[9:0], 4'd0};
        lane_word[i] <= filled[13:10];
      end else begin
        lane_bits[i] <= '0;
        lane_word[i] <= '0;
      end
      // The CRC takes the kind alone as enable, to keep in_frame and
      // frame_next off its enable. Outside a frame it may take any value,
      // because a frame's header restarts it.
      if (append) begin
        lane_rd[i] <= encoded[10];
        if (kind_header)         lane_crc[i] <= crc8_byte(8'h00, header_sent);
        else if (kind_seed)      lane_crc[i] <= crc_plain;
      end
      if (tx_rst) lane_rd[i] <= 1'b0;
    end

    ODDRX2F u_output (
      .SCLK(sclk), .ECLK(eclk), .RST(tx_rst),
      .D0(lane_word[i][3]), .D1(lane_word[i][2]), .D2(lane_word[i][1]), .D3(lane_word[i][0]),
      .Q(tx_pad[i]));
  end

`ifndef SYNTHESIS
  // an entry comes due exactly FRAME_DELAY link cycles after its marker
  logic [8:0] entry_marked [4];
  logic       link_reset_seen = 1'b0;

  always_ff @(posedge sclk) begin
    if (schedule_rst) link_reset_seen <= 1'b1;
    if (new_marker)
      for (int i = 0; i < 4; i++)
        if (entry_take[i]) entry_marked[i] <= link_time;
    if (new_marker && (entry_take == '0 || (entry_take & entry_pending) != '0))
      $error("link_tx: no free schedule entry for the marker of tag %0d", tag_sample);
    if (link_reset_seen && slot_short != (slot_cycle < 7'(SLOT_LINK_CYCLES)))
      $error("link_tx: slot_short differs from the slot cycle");
    for (int i = 0; i < 4; i++)
      if (entry_pending[i] && entry_match[i] != (9'(link_time - entry_marked[i]) == 9'(FRAME_DELAY)))
        $error("link_tx: schedule entry %0d due at the wrong time", i);
  end

  // header_match against the compare of record_present's own cycle
  logic record_present_direct;

  always_ff @(posedge sclk) begin
    record_present_direct <= running_sync[2] && header_memory[frame_tag[1:0]][71] &&
                             header_memory[frame_tag[1:0]][70:64] == frame_tag &&
                             group_written(write_link, {frame_tag, 2'd0});
    if (in_frame && kind_header && record_present != record_present_direct)
      $error("link_tx: record check of tag %0d differs from the direct compare", frame_tag);
  end

  // The values worked out ahead of an append must still hold at it. Every
  // seed byte sent with its record must be the buffer's byte, and the CRC is
  // formed again here from the bytes at their appends.
  logic group_started_ready;

  always_ff @(posedge sclk)
    if (append && symbol_starts_seed) group_started_ready <= group_ready;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    logic [7:0] crc_sent;

    always_ff @(posedge sclk) begin
      logic [4:0] offset;
      logic [7:0] buffer_byte;
      offset = frame_symbol - 5'd2;
      case ((offset % 5'd6) / 5'd2)
        5'd0:    buffer_byte = g_seed[i].g_ram[0].memory[{send_tag, 2'(offset / 5'd6), offset[0]}];
        5'd1:    buffer_byte = g_seed[i].g_ram[1].memory[{send_tag, 2'(offset / 5'd6), offset[0]}];
        default: buffer_byte = g_seed[i].g_ram[2].memory[{send_tag, 2'(offset / 5'd6), offset[0]}];
      endcase
      if (in_frame && !frame_next && !kind_header && lane_shown[i] != (frame_valid && lane_used[i]))
        $error("link_tx: lane %0d shown flag differs from the frame and seed flags", i);
      if (symbol_is_header && record_present && g_lane[i].split_header != encode_split(1'b0, record_byte[i]))
        $error("link_tx: lane %0d header byte not settled", i);
      if (i == 0 && append && symbol_is_header && record_present && frame_count != header_count)
        $error("link_tx: seed count %0d taken at the frame start, %0d in the header", frame_count, header_count);
      if (append && symbol_is_header) crc_sent <= crc8_byte(8'h00, g_lane[i].header_sent);
      if (append && symbol_is_seed) begin
        crc_sent <= crc8_byte(crc_sent, g_lane[i].data_now & {8{frame_valid && lane_used[i]}});
        if (frame_valid && lane_used[i] != (8 * ((int'(frame_symbol) - 2) / 6) + i < int'(frame_count)))
          $error("link_tx: lane %0d symbol %0d seed shown against the count %0d", i, frame_symbol, frame_count);
        if (frame_valid && g_lane[i].split_data != encode_split(1'b0, g_lane[i].data_now))
          $error("link_tx: lane %0d seed byte of symbol %0d not settled", i, frame_symbol);
        if (frame_valid && (symbol_starts_seed ? group_ready : group_started_ready) &&
            g_lane[i].data_now != buffer_byte)
          $error("link_tx: lane %0d symbol %0d sends %02x, the buffer holds %02x",
                 i, frame_symbol, g_lane[i].data_now, buffer_byte);
        if (frame_symbol == 5'd25 &&
            g_lane[i].crc_plain != crc8_byte(lane_crc[i], g_lane[i].data_now & {8{frame_valid && lane_used[i]}}))
          $error("link_tx: lane %0d CRC not settled before symbol 25", i);
      end
      if (append && symbol_is_crc &&
          g_lane[i].split_data != encode_split(1'b0, crc_sent ^ {8{crc_invert}}))
        $error("link_tx: lane %0d CRC symbol differs from the CRC of the bytes sent", i);
    end
  end

  // The writer's own position is the sum that the link side forms, it stays
  // within 63 slots behind the latest marker, and no more than half the
  // positions past a frame that is sent with its record. Every record comes
  // when the writer waits at its tag.
  always_ff @(posedge clk_core) begin
    if (kept_push && 3'(kept_write - kept_read) == 3'd4)
      $error("link_tx: kept slot queue full at the slot of tag %0d", marker_tag);
    if (core_running && write_position != 9'(position_count + {skip_count, 2'b00}))
      $error("link_tx: write position %0d differs from its counts %0d and %0d",
             write_position, position_count, skip_count);
    if (core_running && 7'(marker_tag - write_tag) >= 7'd64 && 7'(marker_tag - write_tag) != '1)
      $error("link_tx: writer at tag %0d, the latest marker at %0d", write_tag, marker_tag);
    if (core_running && tx_record_valid && !write_direct && !(record_ahead && !writing))
      $error("link_tx: record of tag %0d not taken, the writer is at tag %0d", tx_record_tag, write_tag);
    if (tx_record_valid && kept_missing && tx_record_tag != kept_head)
      $error("link_tx: empty header of tag %0d not written, a record of tag %0d came", kept_head, tx_record_tag);
  end

  always_ff @(posedge sclk) begin
    logic [8:0] passed;
    passed = write_position - {frame_tag, 2'd0};
    if (append && symbol_starts_seed && frame_valid && running_sync[2] && (passed == '0 || passed[8]))
      $error("link_tx: frame of tag %0d sent with its record, the writer at position %0d", frame_tag, write_position);
  end

  // every group sent with its record must have been written for that frame
  logic [8:0] group_stamp [16];

  always_ff @(posedge clk_core)
    if (tx_record_valid || seed_second)
      for (int g = 0; g < 2; g++)
        group_stamp[{tx_record_tag[1:0], seed_second, 1'(g)}] <= {tx_record_tag, seed_second, 1'(g)};

  always_ff @(posedge sclk)
    if (append && symbol_starts_seed && frame_valid && group_ready &&
        group_stamp[{frame_tag[1:0], seed_position}] != {frame_tag, seed_position})
      $error("link_tx: frame of tag %0d sends seed group %0d, which was not written for it",
             frame_tag, seed_position);
`endif

endmodule

// Transmit resets that end inside bursts of syncs, and a schedule reset
`timescale 1ps/1ps
module tb_link_tx_reset;
  import seeder_pkg::*;
  import link_code_pkg::*;

  localparam int CLOCK_TO_OUT_PS = 100;
  localparam int CORE_PS = 12000;
  localparam int LINK_PS = 8000;
  localparam int MACHINE_PS = 24000;
  localparam int BIT_PS = LINK_PS / 4;
  localparam int RECORD_CYCLE = 153;
  localparam int MAX_SLOTS = 4096;
  localparam int BIT_SLOTS = 500_000;
  localparam int FRAME_BITS = 270;
  localparam int DUE_CYCLES = 72;        // 216 link cycles

  // A change of a reset or sync is driven two link cycles and a little after
  // a machine edge, so that it never meets the link cycle in which the
  // marker of that edge acts.
  localparam int DRIVE_PS = 2 * LINK_PS + CLOCK_TO_OUT_PS;

  // Planted faults of the bench itself, each of which must make it fail:
  // "window" expects the frame of every kept slot, also of those that a
  // reset may cut, and "shift" expects every frame a symbol late.
  string planted;
  initial if (!$value$plusargs("planted=%s", planted)) planted = "";

  // ---------------------------------------------------------------- clocks

  logic clk_core = 1'b1, sclk = 1'b1, eclk = 1'b1, clk_machine = 1'b1;
  always #(CORE_PS / 2) clk_core = !clk_core;
  always #(LINK_PS / 2) sclk = !sclk;
  always #(LINK_PS / 4) eclk = !eclk;
  always #(MACHINE_PS / 2) clk_machine = !clk_machine;

  // ---------------------------------------------------------------- devices

  logic         rst_machine = 1'b1, rst_tag = 1'b1, sync_in = 1'b0;
  logic         tx_rst = 1'b1, schedule_rst = 1'b1, rst_core = 1'b1;
  logic         m_slot_start, m_slot_reload;
  logic [15:0]  m_slot_event;
  logic [2:0]   m_slot_phase;
  slot_tag_t    m_slot_tag;
  logic         tx_record_valid = 1'b0;
  slot_tag_t    tx_record_tag = '0;
  event_word_t  tx_event_word = '0;
  logic [23:0]  tx_lane_flags = '0;
  seed_word_t   tx_seeds [32];
  wire  [7:0]   tx_pad;

  initial for (int k = 0; k < 32; k++) tx_seeds[k] = '0;

  slot_timer u_timer (
    .clk_machine, .rst_machine, .rst_tag, .sync_in,
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag, .m_slot_reload);

  link_tx u_tx (
    .tx_pad, .eclk, .sclk, .tx_rst, .schedule_rst, .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag,
    .clk_core, .rst_core, .tx_record_valid, .tx_record_tag, .tx_event_word, .tx_lane_flags, .tx_seeds,
    .flushed_toggle());

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 60) $display("%0t FAIL %s", $time, what);
  endtask

  // ---------------------------------------------------------------- slot starts

  int          slots = 0;
  longint      start_time [MAX_SLOTS];
  longint      start_cycle [MAX_SLOTS];
  logic [15:0] start_event [MAX_SLOTS];
  logic [2:0]  start_phase [MAX_SLOTS];
  slot_tag_t   start_tag [MAX_SLOTS];
  longint      machine_cycle = 0;

  always @(posedge clk_machine) begin
    machine_cycle <= machine_cycle + 1;
    #1;
    if (!rst_machine && m_slot_start && (slots == 0 || m_slot_tag != start_tag[slots - 1])) begin
      start_time[slots] = $time - 1;
      start_cycle[slots] = machine_cycle;
      start_event[slots] = m_slot_event;
      start_phase[slots] = m_slot_phase;
      start_tag[slots] = m_slot_tag;
      slots++;
    end
  end

  function automatic bit slot_kept(input int n);
    return n + 1 >= slots || start_cycle[n + 1] - start_cycle[n] >= 24;
  endfunction

  function automatic longint due_cycle(input int n);
    return start_cycle[n] + DUE_CYCLES;
  endfunction

  // ---------------------------------------------------------------- cases

  // Case k waits for a slot start (slot K) whose phase puts the last sync of
  // its burst on the upstream's symbol grid, then sends case_syncs syncs from
  // machine cycle case_first of slot K on and holds the transmit reset from
  // machine cycle case_reset_from to case_reset_to of slot K. A case with
  // case_schedule set also pulses schedule_rst a machine cycle into the
  // reset. case_withhold names the kept slot, counted from the restart, whose
  // record the core never sends. In table case 15 the restart falls in the
  // machine cycle in which the frame of slot K-2 comes due, so that frame
  // must go out. The sweep after the table ends the reset in every machine
  // cycle of a burst of 30 syncs.
  localparam int TABLE_CASES = 21;
  localparam int TABLE_SYNCS      [TABLE_CASES] = '{20, 20, 20, 20, 20,  2,  2,  5,  5,  5, 30, 30, 30, 30, 12, 30,  0, 20,  5, 30, 20};
  localparam int TABLE_FIRST      [TABLE_CASES] = '{ 2,  2,  4,  7,  1, 12, 20,  9,  2, 15,  2,  6,  3,  1,  3,  2,  0,  2,  6,  4,  9};
  localparam int TABLE_RESET_FROM [TABLE_CASES] = '{ 2,  2,  9,  4,  1,  4, 17,  9,  0, 10, 14, 20,  3,  1,  3, 10,  5,  2,  3,  8,  0};
  localparam int TABLE_RESET_TO   [TABLE_CASES] = '{11, 11, 22, 24, 17, 12, 20, 11,  3, 16, 30, 33, 12, 29, 13, 23, 14, 11,  9, 30, 27};
  localparam bit TABLE_SCHEDULE   [TABLE_CASES] = '{ 0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  0,  1,  1,  0,  0,  0};
  localparam int TABLE_WITHHOLD   [TABLE_CASES] = '{ 0,  1,  0,  2,  0,  0,  1,  0,  2,  0,  0,  1,  0,  2,  0,  0,  0,  0,  1,  0,  2};
  localparam int SWEEP_CASES = 29;
  localparam int CASES = TABLE_CASES + SWEEP_CASES;

  int case_syncs [CASES], case_first [CASES], case_reset_from [CASES], case_reset_to [CASES], case_withhold [CASES];
  bit case_schedule [CASES];

  initial begin
    for (int k = 0; k < TABLE_CASES; k++) begin
      case_syncs[k] = TABLE_SYNCS[k];
      case_first[k] = TABLE_FIRST[k];
      case_reset_from[k] = TABLE_RESET_FROM[k];
      case_reset_to[k] = TABLE_RESET_TO[k];
      case_schedule[k] = TABLE_SCHEDULE[k];
      case_withhold[k] = TABLE_WITHHOLD[k];
    end
    for (int i = 0; i < SWEEP_CASES; i++) begin
      int k;
      k = TABLE_CASES + i;
      case_syncs[k] = 30;
      case_first[k] = (i % 2 == 0) ? 2 : 7;
      case_reset_to[k] = 2 + i;
      case_reset_from[k] = (i % 4 < 2) ? case_reset_to[k] - 9 : case_reset_to[k] - 3;
      if (case_reset_from[k] < 0) case_reset_from[k] = 0;
      case_schedule[k] = 0;
      case_withhold[k] = i % 3;
    end
  end

  longint reset_from [CASES], reset_to [CASES], schedule_time [CASES];
  longint restart_cycle [CASES];         // machine cycle of the first marker after the reset
  int     case_slot [CASES];             // slot K
  bit     restart_known [CASES];
  int     cases_done = 0;
  int     case_now = -1;

  initial for (int k = 0; k < CASES; k++) restart_known[k] = 0;

  initial begin : machine
    repeat (10) @(posedge clk_machine);
    rst_tag <= #(CLOCK_TO_OUT_PS) 1'b0;
    rst_machine <= #(CLOCK_TO_OUT_PS) 1'b0;
    wait (slots == 12);
    for (int k = 0; k < CASES; k++) begin
      int b, c, seen;
      b = case_syncs[k];
      c = case_first[k];
      do begin
        seen = slots;
        wait (slots == seen + 1);
      end while (b != 0 && (c + b - 1 - int'(start_phase[seen])) % 5 != 0);
      case_slot[k] = seen;
      case_now = k;
      fork
        begin : syncs
          if (b != 0) begin
            repeat (c - 1) @(posedge clk_machine);
            for (int s = 0; s < b; s++) begin
              sync_in <= #(CLOCK_TO_OUT_PS) 1'b1;
              @(posedge clk_machine);
            end
            sync_in <= #(CLOCK_TO_OUT_PS) 1'b0;
          end
        end
        begin : transmit_reset
          int after;
          repeat (case_reset_from[k]) @(posedge clk_machine);
          reset_from[k] = $time + DRIVE_PS;
          tx_rst <= #(DRIVE_PS) 1'b1;
          if (case_schedule[k])
            fork
              begin
                @(posedge clk_machine);
                #(DRIVE_PS);
                schedule_time[k] = $time;
                schedule_rst = 1'b1;
                #(2 * LINK_PS);
                schedule_rst = 1'b0;
              end
            join_none
          repeat (case_reset_to[k] - case_reset_from[k]) @(posedge clk_machine);
          reset_to[k] = $time + DRIVE_PS;
          tx_rst <= #(DRIVE_PS) 1'b0;
          if (reset_to[k] > $time) #(reset_to[k] - $time);
          after = slots;
          wait (slots == after + 1);
          restart_cycle[k] = start_cycle[after];
          restart_known[k] = 1;
        end
      join
      @(posedge clk_machine);
      #1;
      $display("case %0d: %0d syncs from machine cycle %0d of slot %0d (phase %0d), transmit reset from cycle %0d to %0d, restart at cycle %0d",
               k, b, c, case_slot[k], start_phase[case_slot[k]], case_reset_from[k], case_reset_to[k],
               restart_cycle[k] - start_cycle[case_slot[k]]);
      if (case_schedule[k])
        $display("case %0d: schedule reset at machine cycle %0d", k, case_reset_from[k] + 1);
      cases_done++;
      repeat (24 * 12) @(posedge clk_machine);
    end
  end

  // ---------------------------------------------------------------- core

  // Every kept slot has its record in core cycle 153 of its slot, except the
  // one that a case withholds.
  logic        record_made [MAX_SLOTS];
  event_word_t record_word [MAX_SLOTS];
  logic [23:0] record_flags [MAX_SLOTS];
  seed_word_t  record_seeds [MAX_SLOTS][32];
  int          records = 0, records_withheld = 0;
  int          kept_after [CASES];

  initial for (int n = 0; n < MAX_SLOTS; n++) record_made[n] = 1'b0;
  initial for (int k = 0; k < CASES; k++) kept_after[k] = 0;

  function automatic bit record_withheld(input int n);
    int k;
    k = case_now;
    if (k < 0 || !restart_known[k] || due_cycle(n) < restart_cycle[k] || kept_after[k] >= 2) return 0;
    kept_after[k]++;
    return kept_after[k] == case_withhold[k];
  endfunction

  initial begin : core
    int next_record;
    wait (slots == 1);
    @(posedge clk_core);
    rst_core <= #(CLOCK_TO_OUT_PS) 1'b0;
    next_record = 0;
    forever begin
      longint now;
      @(posedge clk_core);
      now = $time;
      tx_record_valid <= #(CLOCK_TO_OUT_PS) 1'b0;
      while (next_record < slots && now >= start_time[next_record] + longint'(RECORD_CYCLE) * CORE_PS) begin
        int n;
        n = next_record;
        next_record++;
        if (now != start_time[n] + longint'(RECORD_CYCLE) * CORE_PS) fail($sformatf("record of slot %0d late", n));
        if (!slot_kept(n)) continue;
        if (record_withheld(n)) begin
          records_withheld++;
          continue;
        end
        record_word[n] = {$urandom, $urandom};
        record_word[n][15:0] = start_event[n];
        record_word[n][21:16] = 6'($urandom % 33);
        record_flags[n] = 24'($urandom);
        for (int k = 0; k < 32; k++) record_seeds[n][k] = {$urandom, $urandom};
        record_made[n] = 1'b1;
        records++;
        tx_record_valid <= #(CLOCK_TO_OUT_PS) 1'b1;
        tx_record_tag <= #(CLOCK_TO_OUT_PS) start_tag[n];
        tx_event_word <= #(CLOCK_TO_OUT_PS) record_word[n];
        tx_lane_flags <= #(CLOCK_TO_OUT_PS) record_flags[n];
        for (int k = 0; k < 32; k++) tx_seeds[k] <= #(CLOCK_TO_OUT_PS) record_seeds[n][k];
      end
    end
  end

  // The link clock runs from the start, so the schedule reset is released
  // with the first transmit reset.
  initial begin : link_reset
    wait (slots == 1);
    @(posedge sclk);
    tx_rst <= #(CLOCK_TO_OUT_PS) 1'b0;
    schedule_rst <= #(CLOCK_TO_OUT_PS) 1'b0;
  end

  // ---------------------------------------------------------------- pins

  longint origin = -1;
  bit     tx_bits [8][BIT_SLOTS];
  longint bits_taken = 0;

  initial begin : pins
    wait (slots == 1);
    origin = start_time[0];
    for (longint b = 0; b < BIT_SLOTS; b++) begin
      longint t;
      t = origin + b * BIT_PS + BIT_PS / 2;
      if (t > $time) #(t - $time);
      for (int i = 0; i < 8; i++) tx_bits[i][b] = tx_pad[i];
      bits_taken = b + 1;
    end
  end

  function automatic logic [9:0] tx_code(input int lane, input longint first_bit);
    logic [9:0] code;
    for (int b = 0; b < 10; b++) code[9 - b] = (first_bit + b >= 0) ? tx_bits[lane][first_bit + b] : 1'b0;
    return code;
  endfunction

  function automatic bit is_start(input logic [9:0] code);
    return code == 10'b1101101000 || code == 10'b0010010111;
  endfunction

  // Frame n starts on the symbol grid of its slot's phase, three slots after
  // its slot's start, 95 symbols after the grid symbol there.
  function automatic longint frame_start_bit(input int n);
    longint grid_origin;
    grid_origin = (start_time[n] - origin) / BIT_PS - 288 * longint'(start_phase[n]);
    return grid_origin + 10 * ((288 * longint'(start_phase[n]) + 9) / 10 + LATENCY_SYMBOLS + (planted == "shift"));
  endfunction

  function automatic longint bit_time(input longint b);
    return origin + b * BIT_PS;
  endfunction

  // ---------------------------------------------------------------- frame checks

  typedef enum int {ABSENT, DAMAGED, WITH_RECORD, FLUSHED, WRONG} frame_state_t;

  // What lane by lane sits at frame n's bit: nothing, a damaged frame, the
  // frame with its record, flushed with its event number, or a whole frame
  // with other contents.
  function automatic frame_state_t frame_state(input int n);
    logic [7:0]  data [8][27];
    bit          any_start, whole, as_record, as_flushed;
    event_word_t flushed_word;
    longint      first;

    first = frame_start_bit(n);
    any_start = 0;
    whole = 1;
    for (int i = 0; i < 8; i++) begin
      logic [7:0] crc;
      if (is_start(tx_code(i, first))) any_start = 1;
      else whole = 0;
      for (int s = 1; s < 27; s++) begin
        logic [9:0] decoded;
        decoded = decode(tx_code(i, first + 10 * s));
        if (decoded[9] || decoded[8]) whole = 0;
        data[i][s] = decoded[7:0];
      end
      crc = 8'h00;
      for (int s = 1; s < 26; s++) crc = crc8_byte(crc, data[i][s]);
      if (crc != data[i][26]) whole = 0;
    end
    if (!any_start) return ABSENT;
    if (!whole) return DAMAGED;

    flushed_word = {12'd0, 1'b1, 11'd0, start_event[n]};
    as_record = record_made[n];
    as_flushed = 1;
    for (int i = 0; i < 8; i++) begin
      if (data[i][1] != {record_flags[n][3 * i +: 3], record_word[n][5 * i +: 5]}) as_record = 0;
      if (data[i][1] != {3'b000, flushed_word[5 * i +: 5]}) as_flushed = 0;
      for (int p = 0; p < 4; p++) begin
        seed_word_t seed, expected;
        seed = {data[i][2 + 6 * p], data[i][3 + 6 * p], data[i][4 + 6 * p],
                data[i][5 + 6 * p], data[i][6 + 6 * p], data[i][7 + 6 * p]};
        expected = (8 * p + i < int'(record_word[n][21:16])) ? record_seeds[n][8 * p + i] : 48'd0;
        if (seed != expected) as_record = 0;
        if (seed != 48'd0) as_flushed = 0;
      end
    end
    if (as_record) return WITH_RECORD;
    if (as_flushed) return FLUSHED;
    return WRONG;
  endfunction

  function automatic string slot_name(input int n);
    return $sformatf("slot %0d (tag %0d, event %0d)", n, start_tag[n], start_event[n]);
  endfunction

  // The case whose reset the frame of slot n overlaps, or -1. With the bench
  // fault "window" no frame is excused.
  function automatic int window_case(input int n);
    if (planted == "window") return -1;
    for (int k = 0; k < CASES; k++) begin
      longint restart;
      restart = restart_cycle[k];
      if (bit_time(frame_start_bit(n) + FRAME_BITS) <= reset_from[k]) continue;
      if (case_schedule[k] ? start_time[n] < schedule_time[k] : due_cycle(n) < restart) return k;
    end
    return -1;
  endfunction

  int frames_record = 0, frames_flushed = 0, frames_cut = 0, frames_skipped = 0, frames_optional_sent = 0;
  int frames_cleared = 0, starts_found = 0, cut_slots = 0;
  longint expected_end [longint];       // bits of the frames found in their places
  int skipped_in_case [CASES];
  string skipped_list [CASES];

  initial for (int k = 0; k < CASES; k++) begin
    skipped_in_case[k] = 0;
    skipped_list[k] = "";
  end

  // A frame outside every reset goes out whole at its bit, with its record
  // or, where the record was withheld, flushed with its event number.
  task automatic check_kept(input int n);
    frame_state_t state;
    int k;
    state = frame_state(n);
    k = window_case(n);
    if (k < 0) begin
      expected_end[frame_start_bit(n)] = frame_start_bit(n) + FRAME_BITS;
      case (state)
        ABSENT:  fail($sformatf("no frame for %s at bit %0d", slot_name(n), frame_start_bit(n)));
        DAMAGED: fail($sformatf("frame of %s at bit %0d damaged", slot_name(n), frame_start_bit(n)));
        WRONG:   fail($sformatf("frame of %s carries neither its record nor its flushed header", slot_name(n)));
        FLUSHED:
          if (record_made[n]) fail($sformatf("frame of %s flushed, its record was sent", slot_name(n)));
          else frames_flushed++;
        WITH_RECORD: frames_record++;
      endcase
      return;
    end

    // A frame that had started on the pins when the reset began may be cut.
    // One of a slot whose marker came before a schedule reset never goes
    // out after it, and any other frame that falls in the reset may go out
    // whole at its own bit or not at all.
    if (bit_time(frame_start_bit(n)) < reset_from[k] + 40_000) begin
      if (state != ABSENT) begin
        expected_end[frame_start_bit(n)] = (reset_from[k] + 40_000 - origin) / BIT_PS;
        frames_cut++;
      end
      return;
    end
    if (case_schedule[k]) begin
      if (state != ABSENT)
        fail($sformatf("frame of %s sent after the schedule reset of case %0d", slot_name(n), k));
      else frames_cleared++;
      skipped_in_case[k]++;
      skipped_list[k] = {skipped_list[k], $sformatf(" %0d", n)};
      return;
    end
    if (state != ABSENT) expected_end[frame_start_bit(n)] = frame_start_bit(n) + FRAME_BITS;
    case (state)
      ABSENT: begin
        frames_skipped++;
        skipped_in_case[k]++;
        skipped_list[k] = {skipped_list[k], $sformatf(" %0d", n)};
      end
      DAMAGED, WRONG:
        fail($sformatf("frame of %s sent damaged or with other contents after the reset of case %0d", slot_name(n), k));
      default: frames_optional_sent++;
    endcase
  endtask

  // From a little after the reset begins until it ends, every lane is low.
  task automatic check_low(input int k);
    longint from_bit, to_bit;
    from_bit = (reset_from[k] + 40_000 - origin) / BIT_PS;
    to_bit = (reset_to[k] - origin) / BIT_PS;
    for (longint b = from_bit; b < to_bit; b++)
      for (int i = 0; i < 8; i++)
        if (tx_bits[i][b]) begin
          fail($sformatf("lane %0d high at bit %0d during the transmit reset of case %0d", i, b, k));
          return;
        end
  endtask

  // Apart from the frames above, lane 0 sends no start of frame at any bit.
  bit frame_bit [BIT_SLOTS];

  task automatic check_starts(input longint from_bit, input longint to_bit);
    foreach (expected_end[first])
      for (longint b = first; b < expected_end[first] && b < BIT_SLOTS; b++)
        if (b >= 0) frame_bit[b] = 1;
    for (longint b = from_bit; b < to_bit; b++) begin
      bit idle;
      idle = 1;
      for (int k = 0; k < 10; k++) if (frame_bit[b + k]) idle = 0;
      if (expected_end.exists(b) && is_start(tx_code(0, b))) starts_found++;
      if (idle && is_start(tx_code(0, b))) begin
        int nearest;
        nearest = -1;
        for (int n = 0; n < slots; n++)
          if (frame_start_bit(n) <= b) nearest = n;
        fail($sformatf("start of frame at bit %0d, where no kept slot's frame may start (last due: %s, %0s, bit %0d)",
                       b, (nearest >= 0) ? slot_name(nearest) : "none",
                       (nearest >= 0 && slot_kept(nearest)) ? "kept" : "cut",
                       (nearest >= 0) ? frame_start_bit(nearest) : 0));
      end
    end
  endtask

  initial begin : finish
    int last;
    wait (cases_done == CASES);
    repeat (24 * 12) @(posedge clk_machine);
    last = slots - 6;
    if (frame_start_bit(last) + 300 > bits_taken) $fatal(1, "pin record too short");
    for (int n = 4; n <= last; n++) begin
      if (slot_kept(n)) check_kept(n);
      else cut_slots++;
    end
    for (int k = 0; k < CASES; k++) begin
      check_low(k);
      $display("case %0d: kept slots without a frame:%s", k, skipped_in_case[k] != 0 ? skipped_list[k] : " none");
    end
    check_starts(frame_start_bit(4) - 5, frame_start_bit(last) + FRAME_BITS);
    $display("reset: %0d cases, %0d slots, %0d cut, %0d records, %0d withheld", cases_done, slots, cut_slots,
             records, records_withheld);
    $display("reset: %0d frames with their record, %0d flushed as expected, %0d cut by a reset, %0d skipped in a reset, %0d sent whole in a reset, %0d cleared by a schedule reset, %0d starts of frame",
             frames_record, frames_flushed, frames_cut, frames_skipped, frames_optional_sent, frames_cleared,
             starts_found);
    if (errors != 0) begin
      $display("FAIL tb_link_tx_reset: %0d errors", errors);
      $fatal(1, "transmitter reset check failed with %0d errors", errors);
    end
    $display("PASS tb_link_tx_reset");
    $finish;
  end

endmodule

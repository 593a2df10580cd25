// The transmitter under bursts of syncs on consecutive machine cycles
`timescale 1ps/1ps
module tb_link_tx_burst;
  import seeder_pkg::*;
  import link_code_pkg::*;

  localparam int CLOCK_TO_OUT_PS = 100;
  localparam int CORE_PS = 12000;
  localparam int LINK_PS = 8000;
  localparam int MACHINE_PS = 24000;
  localparam int BIT_PS = LINK_PS / 4;
  int record_cycle;                      // core cycle of tx_record_valid after the slot start
  initial if (!$value$plusargs("record_cycle=%d", record_cycle)) record_cycle = 153;
  localparam int MAX_SLOTS = 4096;
  localparam int BIT_SLOTS = 300_000;

  // ---------------------------------------------------------------- clocks

  // every clock rises at multiples of its period, all together as from one PLL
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
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag, .m_slot_buffer(), .m_slot_reload);

  link_tx u_tx (
    .tx_pad, .eclk, .sclk, .tx_rst, .schedule_rst, .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag,
    .clk_core, .rst_core, .tx_record_valid, .tx_record_tag, .tx_event_word, .tx_lane_flags, .tx_seeds,
    .flushed_toggle());

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) $display("%0t FAIL %s", $time, what);
  endtask

  // ---------------------------------------------------------------- slot starts

  // Every slot start, in order, with its machine edge and marker. A slot is
  // kept when the next start comes a whole slot or more after it.
  int          slots = 0;
  longint      start_time [MAX_SLOTS];
  longint      start_cycle [MAX_SLOTS];   // machine cycle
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

  // ---------------------------------------------------------------- syncs

  // A burst of b syncs starts at machine cycle c of a slot. The last sync of
  // every burst lies on the output symbol grid, machine cycle c + b - 1
  // congruent to the slot's phase modulo 5, as the upstream places it, so the
  // grid does not move and no frame in flight is cut. The five bursts of
  // three syncs start at cycles 1 to 5, one of them at cycle 1, where the new
  // slot's record comes closest to the frame of the kept slot four tags
  // before it, which shares its buffer rows. The last four bursts have a
  // transmit reset of BURST_RESET link cycles that begins one link cycle
  // after the first sync and ends inside the burst.
  localparam int BURSTS = 27;
  localparam int BURST_LENGTH [BURSTS] = '{1, 2, 4, 5, 7, 8, 12, 15, 16, 17, 23, 30, 47, 130, 5, 15, 16, 17,
                                           3, 3, 3, 3, 3, 20, 12, 5, 20};
  localparam int BURST_TARGET [BURSTS] = '{9, 3, 12, 1, 13, 6, 8, 5, 4, 2, 1, 5, 3, 7, 19, 17, 15, 14,
                                           1, 1, 1, 1, 1, 2, 2, 10, 1};
  localparam int BURST_RESET [BURSTS] = '{18{0}, 0, 0, 0, 0, 0, 28, 10, 6, 50};
  int bursts_done = 0;
  int burst_first [$];                   // first slot index of every burst
  int burst_last [$];
  longint reset_from [$], reset_to [$];  // tx_rst rises and falls

  initial begin : machine
    repeat (10) @(posedge clk_machine);
    rst_tag <= #(CLOCK_TO_OUT_PS) 1'b0;
    rst_machine <= #(CLOCK_TO_OUT_PS) 1'b0;
    wait (slots == 12);
    for (int k = 0; k < BURSTS; k++) begin
      int b, c, p, seen;
      b = BURST_LENGTH[k];
      // from the edge of a slot start, the sync of machine cycle c is driven
      // c - 1 edges later
      seen = slots;
      wait (slots == seen + 1);
      p = int'(start_phase[seen]);
      c = BURST_TARGET[k];
      while ((c + b - 1 - p) % 5 != 0) c++;
      repeat (c - 1) @(posedge clk_machine);
      burst_first.push_back(slots);
      for (int s = 0; s < b; s++) begin
        sync_in <= #(CLOCK_TO_OUT_PS) 1'b1;
        @(posedge clk_machine);
        if (s == 0 && BURST_RESET[k] != 0) transmit_reset(BURST_RESET[k]);
      end
      sync_in <= #(CLOCK_TO_OUT_PS) 1'b0;
      @(posedge clk_machine);
      #1;
      burst_last.push_back(slots - 1);
      $display("burst of %0d syncs from machine cycle %0d of a slot of phase %0d, slots %0d to %0d",
               b, c, p, burst_first[k], slots - 1);
      bursts_done++;
      repeat (24 * (9 + k % 5)) @(posedge clk_machine);
    end
  end

  // ---------------------------------------------------------------- core

  // Every kept slot has a record in core cycle 153 of its slot, except a few
  // chosen slots, whose record is missing, and those around a core reset.
  // A slot is chosen by its place after the previous burst.
  logic        record_made [MAX_SLOTS];
  event_word_t record_word [MAX_SLOTS];
  logic [23:0] record_flags [MAX_SLOTS];
  seed_word_t  record_seeds [MAX_SLOTS][32];
  logic        core_reset_near [MAX_SLOTS];
  int          records = 0, records_missing = 0;

  function automatic bit record_missing(input int n);
    // the second kept slot after bursts 3 and 9, and slot 40 on its own
    for (int k = 0; k < burst_last.size(); k++)
      if ((k == 3 || k == 9) && n == burst_last[k] + 2) return 1;
    return n == 40;
  endfunction

  initial for (int n = 0; n < MAX_SLOTS; n++) begin
    record_made[n] = 1'b0;
    core_reset_near[n] = 1'b0;
  end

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
      while (next_record < slots && now >= start_time[next_record] + longint'(record_cycle) * CORE_PS) begin
        int n;
        n = next_record;
        next_record++;
        if (now != start_time[n] + longint'(record_cycle) * CORE_PS) fail($sformatf("record of slot %0d late", n));
        if (!slot_kept(n)) continue;
        if (record_missing(n) || rst_core) begin
          records_missing++;
          continue;
        end
        // the buffer restarts after a transmit reset with the first record it takes
        if (tx_rst || (reset_to.size() != 0 && now < reset_to[$] + 10 * CORE_PS)) core_reset_near[n] = 1'b1;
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

  // A core reset of 30 core cycles in slot 2 after burst 6, which loses that
  // slot's record and those of the slots before it that come during it.
  initial begin : core_reset
    int n;
    wait (burst_last.size() > 6);
    n = burst_last[6] + 2;
    wait (slots > n);
    for (int m = n - 3; m <= n + 1; m++) core_reset_near[m] = 1'b1;
    repeat (record_cycle - 20) @(posedge clk_core);
    rst_core <= #(CLOCK_TO_OUT_PS) 1'b1;
    repeat (30) @(posedge clk_core);
    rst_core <= #(CLOCK_TO_OUT_PS) 1'b0;
  end

  task automatic transmit_reset(input int cycles);
    fork begin
      #1;
      @(posedge sclk);
      tx_rst <= #(CLOCK_TO_OUT_PS) 1'b1;
      reset_from.push_back($time + CLOCK_TO_OUT_PS);
      repeat (cycles) @(posedge sclk);
      tx_rst <= #(CLOCK_TO_OUT_PS) 1'b0;
      reset_to.push_back($time + CLOCK_TO_OUT_PS);
    end join_none
  endtask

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
    return grid_origin + 10 * ((288 * longint'(start_phase[n]) + 9) / 10 + LATENCY_SYMBOLS);
  endfunction

  // ---------------------------------------------------------------- frame checks

  int frames_record = 0, frames_flushed = 0, frames_reset = 0, starts_found = 0, cut_slots = 0;
  bit expected_start [longint];

  task automatic check_frame(input int n);
    logic [7:0]  data [8][27];
    bit          timing_ok, as_record, as_flushed;
    event_word_t flushed_word;
    longint      first;

    first = frame_start_bit(n);
    expected_start[first] = 1;
    timing_ok = 1;
    for (int i = 0; i < 8; i++) begin
      logic [7:0] crc;
      if (!is_start(tx_code(i, first))) timing_ok = 0;
      for (int s = 1; s < 27; s++) begin
        logic [9:0] decoded;
        decoded = decode(tx_code(i, first + 10 * s));
        if (decoded[9] || decoded[8]) timing_ok = 0;
        data[i][s] = decoded[7:0];
      end
      crc = 8'h00;
      for (int s = 1; s < 26; s++) crc = crc8_byte(crc, data[i][s]);
      if (crc != data[i][26]) timing_ok = 0;
    end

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

    if (!timing_ok)
      fail($sformatf("frame of slot %0d (tag %0d, event %0d) not at bit %0d or damaged",
                     n, start_tag[n], start_event[n], first));
    else if (core_reset_near[n] && (as_record || as_flushed))
      frames_reset++;
    else if (record_made[n] && !as_record)
      fail($sformatf("frame of slot %0d (tag %0d, event %0d) does not carry its record%s", n, start_tag[n],
                     start_event[n], as_flushed ? ", it is flushed" : ""));
    else if (!record_made[n] && !as_flushed)
      fail($sformatf("frame of slot %0d (tag %0d, event %0d) should be flushed with its event number, header %02x",
                     n, start_tag[n], start_event[n], data[0][1]));
    else if (as_record) frames_record++;
    else frames_flushed++;
  endtask

  // Between the frames of kept slots, lane 0 sends no start of frame at any
  // bit offset.
  bit frame_bit [BIT_SLOTS];

  task automatic check_starts(input longint from_bit, input longint to_bit);
    foreach (expected_start[first])
      for (longint b = first; b < first + 270 && b < BIT_SLOTS; b++)
        if (b >= 0) frame_bit[b] = 1;
    for (longint b = from_bit; b < to_bit; b++) begin
      bit idle;
      idle = 1;
      for (int k = 0; k < 10; k++) if (frame_bit[b + k]) idle = 0;
      if (expected_start.exists(b) && is_start(tx_code(0, b))) starts_found++;
      if (idle && is_start(tx_code(0, b))) begin
        int nearest;
        nearest = -1;
        for (int n = 0; n < slots; n++)
          if (frame_start_bit(n) <= b) nearest = n;
        fail($sformatf("start of frame at bit %0d, where no kept slot's frame starts (slot %0d, %0s, starts at %0d)",
                       b, nearest, (nearest >= 0 && slot_kept(nearest)) ? "kept" : "cut",
                       (nearest >= 0) ? frame_start_bit(nearest) : 0));
      end
    end
  endtask

  // A transmit reset cuts the frame on the pins, and the frames due from
  // then until the first marker after the reset are not sent. That marker
  // arms the schedule in the link cycle after the one it is sampled in, and
  // every entry that comes due from that cycle on is sent.
  typedef enum {FRAME_SENT, FRAME_CUT, FRAME_LOST} reset_effect_t;
  int frames_cut = 0, frames_lost = 0;

  function automatic reset_effect_t reset_effect(input int n, output int which);
    longint first, last, due;
    first = origin + frame_start_bit(n) * BIT_PS;
    last = first + 270 * BIT_PS;
    due = start_time[n] + 216 * LINK_PS;
    foreach (reset_from[r]) begin
      longint arming;
      arming = -1;
      for (int m = 0; m < slots && arming < 0; m++)
        if (start_time[m] + LINK_PS >= reset_to[r] - CLOCK_TO_OUT_PS) arming = start_time[m];
      if (arming < 0) $fatal(1, "no marker after the transmit reset at %0t", reset_to[r]);
      if (due >= arming || last <= reset_from[r] - 4 * LINK_PS) continue;
      if (last < reset_from[r] + 4 * LINK_PS || (first > reset_from[r] - 4 * LINK_PS && first < reset_from[r] + 4 * LINK_PS))
        $fatal(1, "frame of slot %0d starts or ends too close to the transmit reset at %0t", n, reset_from[r]);
      which = r;
      return (first < reset_from[r]) ? FRAME_CUT : FRAME_LOST;
    end
    which = -1;
    return FRAME_SENT;
  endfunction

  initial begin : finish
    int last;
    int affected [$];
    wait (bursts_done == BURSTS);
    repeat (24 * 12) @(posedge clk_machine);
    last = slots - 6;
    if (frame_start_bit(last) + 300 > bits_taken) $fatal(1, "pin record too short");
    if (reset_from.size() != 4 || reset_to.size() != 4) $fatal(1, "transmit resets not made");
    foreach (reset_from[r]) affected.push_back(0);
    for (int n = 4; n <= last; n++) begin
      int which;
      if (!slot_kept(n)) begin
        cut_slots++;
        continue;
      end
      case (reset_effect(n, which))
        FRAME_SENT: check_frame(n);
        FRAME_CUT: begin
          expected_start[frame_start_bit(n)] = 1;
          frames_cut++;
        end
        default: frames_lost++;
      endcase
      if (which >= 0) affected[which]++;
    end
    foreach (affected[r])
      if (affected[r] > 2)
        fail($sformatf("transmit reset %0d at %0t takes the frames of %0d kept slots", r, reset_from[r], affected[r]));
    check_starts(frame_start_bit(4) - 5, frame_start_bit(last) + 270);
    $display("burst: %0d bursts, %0d slots, %0d cut, %0d records, %0d missing", bursts_done, slots, cut_slots,
             records, records_missing);
    $display("burst: %0d frames with their record, %0d flushed as expected, %0d around the core reset, %0d starts of frame",
             frames_record, frames_flushed, frames_reset, starts_found);
    $display("burst: %0d transmit resets inside bursts, %0d frames cut and %0d not sent", reset_from.size(),
             frames_cut, frames_lost);
    if (errors != 0) $fatal(1, "transmitter burst check failed with %0d errors", errors);
    $display("PASS tb_link_tx_burst");
    $finish;
  end

endmodule

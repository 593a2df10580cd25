// Receive banks under bursts of syncs, with the slot timer and core sequencer
`timescale 1ps/1ps
module tb_link_sync;
  import seeder_pkg::*;
  import link_code_pkg::*;

  // Warm-up slots, then bursts of syncs. Burst i raises sync_in on BURST_LENGTH[i]
  // consecutive machine edges from cycle BURST_CYCLE[i] of a natural slot, and
  // BURST_GAP natural slots follow it. The first four end on machine cycle 19,
  // and the last three are the shortest cuts right after a slot start.
  localparam int WARM_SLOTS  = 130;
  localparam int CHECK_FIRST = 110;     // every lane exact from this slot on
  localparam int BURST_GAP   = 5;
  localparam int TAIL_SLOTS  = 8;
  localparam int BURSTS      = 25;
  localparam int BURST_CYCLE  [BURSTS] = '{13, 8, 5, 4, 0, 11, 23, 6, 20, 9, 1, 10, 17, 3, 22, 7, 12, 2, 15, 19, 0, 14,
                                           0, 0, 1};
  localparam int BURST_LENGTH [BURSTS] = '{ 7, 12, 15, 16, 1, 1, 1, 2, 3, 4, 5, 5, 8, 8, 17, 17, 30, 40, 64, 130, 24, 6,
                                            2, 3, 2};

  localparam int MACHINE_CYCLES = 9000;
  localparam int SYMBOLS = MACHINE_CYCLES * 12 / 10 + 40;
  localparam int BITS = SYMBOLS * 10;
  localparam int SLOTS_MAX = 1024;
  localparam int CLOCK_TO_OUT_PS = 100;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) $display("%0t FAIL %s", $time, what);
  endtask

  function automatic longint bit_time(input longint b);
    return (b * 25000 + 6) / 12;
  endfunction

  // ---------------------------------------------------------------- plan

  bit          sync_edge [MACHINE_CYCLES];
  int          slot_count = 0;
  int          slot_first [SLOTS_MAX];       // machine cycle of the slot start
  int          slot_length [SLOTS_MAX];
  logic [15:0] slot_event [SLOTS_MAX];
  slot_tag_t   slot_tag [SLOTS_MAX];
  int          burst_slot [BURSTS];          // the new slot after each burst
  int          last_cycle;

  int          frame_count [SLOTS_MAX][24];
  bit          frame_truncated [SLOTS_MAX][24];
  hit_word_t   frame_word [SLOTS_MAX][24][8];

  logic [8:0]  symbol [24][SYMBOLS];        // {k, byte}
  bit          tx_bits [24][BITS];

  function automatic bit slot_cut(input int k);
    return slot_length[k] < 24;
  endfunction

  // A slot of more than one machine cycle has a frame on every lane, which
  // starts on the symbol grid at or after its first edge and is cut by the
  // next frame. The slots inside a burst have none.
  task automatic make_plan();
    int cursor, last_start;
    for (int m = 0; m < MACHINE_CYCLES; m++) sync_edge[m] = 0;
    cursor = WARM_SLOTS * 24;
    for (int i = 0; i < BURSTS; i++) begin
      for (int e = 0; e < BURST_LENGTH[i]; e++) sync_edge[cursor + BURST_CYCLE[i] + e] = 1;
      cursor += BURST_CYCLE[i] + BURST_LENGTH[i] - 1 + BURST_GAP * 24;
    end
    last_cycle = cursor + TAIL_SLOTS * 24;
    if (last_cycle >= MACHINE_CYCLES) $fatal(1, "plan longer than %0d machine cycles", MACHINE_CYCLES);

    slot_first[0] = 0;
    slot_event[0] = '0;
    last_start = 0;
    slot_count = 1;
    for (int m = 1; m < last_cycle; m++)
      if (sync_edge[m] || m - last_start == 24) begin
        slot_length[slot_count - 1] = m - last_start;
        slot_first[slot_count] = m;
        slot_event[slot_count] = sync_edge[m] ? 16'd0 : slot_event[slot_count - 1] + 16'd1;
        last_start = m;
        slot_count++;
        if (slot_count == SLOTS_MAX) $fatal(1, "plan has more than %0d slots", SLOTS_MAX);
      end
    slot_length[slot_count - 1] = last_cycle - last_start;

    cursor = WARM_SLOTS * 24;
    for (int i = 0; i < BURSTS; i++) begin
      cursor += BURST_CYCLE[i] + BURST_LENGTH[i] - 1;
      for (int k = 0; k < slot_count; k++) if (slot_first[k] == cursor) burst_slot[i] = k;
      cursor += BURST_GAP * 24;
    end

    for (int l = 0; l < 24; l++) for (int s = 0; s < SYMBOLS; s++) symbol[l][s] = {1'b1, K28_5};
    for (int k = 0; k < slot_count; k++) begin
      int first_symbol, end_symbol;
      if (slot_length[k] < 2) continue;
      first_symbol = (12 * slot_first[k] + 9) / 10;
      end_symbol = first_symbol + 27;
      for (int n = k + 1; n < slot_count; n++)
        if (slot_length[n] >= 2) begin
          if ((12 * slot_first[n] + 9) / 10 < end_symbol) end_symbol = (12 * slot_first[n] + 9) / 10;
          break;
        end
      for (int l = 0; l < 24; l++) begin
        logic [7:0] frame [27];
        logic [7:0] crc;
        frame_count[k][l] = int'($urandom % 9);
        frame_truncated[k][l] = ($urandom % 8) == 0;
        frame[1] = {frame_truncated[k][l], slot_event[k][2:0], 4'(frame_count[k][l])};
        for (int j = 0; j < 8; j++) begin
          frame_word[k][l][j] = 24'($urandom);
          for (int b = 0; b < 3; b++) frame[2 + 3 * j + b] = frame_word[k][l][j][23 - 8 * b -: 8];
        end
        crc = 8'h00;
        for (int s = 1; s < 26; s++) crc = crc8_byte(crc, frame[s]);
        frame[26] = crc;
        symbol[l][first_symbol] = {1'b1, K27_7};
        for (int s = 1; s < 27; s++)
          if (first_symbol + s < end_symbol) symbol[l][first_symbol + s] = {1'b0, frame[s]};
      end
    end

    for (int l = 0; l < 24; l++) begin
      logic rd;
      rd = 1'b0;
      for (int s = 0; s < SYMBOLS; s++) begin
        logic [10:0] coded;
        coded = encode(symbol[l][s][8], symbol[l][s][7:0], rd);
        rd = coded[10];
        for (int b = 0; b < 10; b++) tx_bits[l][10 * s + b] = coded[9 - b];
      end
    end
  endtask

  // ---------------------------------------------------------------- clocks

  logic ref_clk = 1'b0;
  always #12500 ref_clk = !ref_clk;

  wire eclk_pll, clk_core, clk_machine, pll_lock;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(6), .CLKOP_DIV(2), .CLKOS_DIV(6), .CLKOS2_DIV(12),
            .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"),
            .CLKOP_CPHASE(1), .CLKOS_CPHASE(5), .CLKOS2_CPHASE(11)) u_pll (
    .CLKI(ref_clk), .CLKFB(eclk_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(eclk_pll), .CLKOS(clk_core), .CLKOS2(clk_machine), .CLKOS3(), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  // left and right link clocks
  wire [1:0] eclk, sclk;
  logic [1:0] divider_reset = 2'b11;
  logic [1:0] divider_align = 2'b00;
  time sclk_rise [2];

  for (genvar k = 0; k < 2; k++) begin : g_clock
    ECLKSYNCB u_sync (.ECLKI(eclk_pll), .STOP(1'b0), .ECLKO(eclk[k]));
    CLKDIVF #(.DIV("2.0")) u_divider (.CLKI(eclk[k]), .RST(divider_reset[k]),
                                      .ALIGNWD(divider_align[k]), .CDIVX(sclk[k]));
    always @(posedge sclk[k]) sclk_rise[k] = $time;
  end

  initial begin : dividers
    wait (pll_lock);
    repeat (4) @(posedge clk_machine);
    for (int k = 0; k < 2; k++) begin
      repeat (k) @(posedge eclk_pll);
      #100;
      divider_reset[k] = 1'b0;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      repeat (3) @(posedge clk_machine);
      @(posedge clk_machine);
      #10;
      for (int k = 0; k < 2; k++)
        if (sclk_rise[k] != $time - 10) divider_align[k] = 1'b1;
      repeat (2) @(posedge eclk_pll);
      divider_align = 2'b00;
    end
    @(posedge clk_machine);
    #10;
    for (int k = 0; k < 2; k++)
      if (sclk_rise[k] != $time - 10) fail($sformatf("divider %0d phase not corrected", k));
  end

  // ---------------------------------------------------------------- devices

  logic         rst_machine = 1'b1;
  logic         sync_in = 1'b0;
  logic [23:0]  rx_line = '0;
  logic [1:0]   rx_rst = 2'b11;
  logic         rst_core = 1'b1;
  logic         m_slot_start, m_slot_reload;
  logic [15:0]  m_slot_event;
  logic [2:0]   m_slot_phase;
  slot_tag_t    m_slot_tag;
  prebuffer_slot_t m_slot_buffer;
  logic         rx_read_start, rx_read_stop;
  slot_tag_t    rx_read_tag;
  logic [11:0]  rx_hit_valid [2];
  hit_word_t    rx_hit_word [2][12];
  logic         rx_status_valid [2];
  lane_status_t rx_status [2][12];
  logic [11:0]  rx_aligned [2];

  slot_timer u_timer (
    .clk_machine(clk_machine), .rst_machine(rst_machine), .rst_tag(rst_machine), .sync_in(sync_in),
    .m_slot_start(m_slot_start), .m_slot_event(m_slot_event), .m_slot_phase(m_slot_phase),
    .m_slot_tag(m_slot_tag), .m_slot_buffer(m_slot_buffer), .m_slot_reload(m_slot_reload));

  core_sequencer u_sequencer (
    .clk(clk_core), .rst(rst_core), .m_slot_start(m_slot_start), .m_slot_event(m_slot_event),
    .m_slot_tag(m_slot_tag), .m_slot_buffer(m_slot_buffer), .m_slot_reload(m_slot_reload), .results_ready(1'b0),
    .rx_read_start(rx_read_start), .rx_read_tag(rx_read_tag), .rx_read_buffer(), .rx_read_stop(rx_read_stop),
    .route_start(), .route_stop(), .bin_open(), .bin_space(), .status_strobe(), .status_slot(),
    .report_strobe(), .report_slot(), .test_start(), .test_space(), .merge_start(), .merge_pairs(),
    .record_strobe(), .record_slot(), .event_tag(), .event_buffer(), .event_number(), .event_reload(),
    .sequence_count());

  for (genvar b = 0; b < 2; b++) begin : g_bank
    link_rx_bank #(.FIRST_LANE(12 * b)) u_bank (
      .rx_pad(rx_line[12 * b +: 12]), .eclk(eclk[b]), .sclk(sclk[b]), .rx_rst(rx_rst[b]),
      .m_slot_start(m_slot_start), .m_slot_event(m_slot_event), .m_slot_phase(m_slot_phase),
      .m_slot_tag(m_slot_tag), .clk_core(clk_core), .rst_core(rst_core),
      .rx_read_start(rx_read_start), .rx_read_tag(rx_read_tag), .rx_read_stop(rx_read_stop),
      .lane_enable(12'hFFF),
      .rx_hit_valid(rx_hit_valid[b]), .rx_hit_word(rx_hit_word[b]),
      .rx_status_valid(rx_status_valid[b]), .rx_status(rx_status[b]), .rx_aligned(rx_aligned[b]));
  end

  // ---------------------------------------------------------------- machine domain

  longint slot_zero_time = -1;
  int     machine_cycle = -1;
  int     current_slot = -1;

  initial begin : machine
    make_plan();
    $display("plan: %0d slots in %0d machine cycles, %0d bursts", slot_count, last_cycle, BURSTS);
    wait (pll_lock);
    repeat (40) @(posedge clk_machine);
    wait (divider_reset == 2'b00 && divider_align == 2'b00);
    repeat (8) @(posedge clk_machine);
    rst_machine <= #(CLOCK_TO_OUT_PS) 1'b0;
    forever begin
      @(posedge clk_machine);
      machine_cycle++;
      if (machine_cycle == 0) slot_zero_time = $time;
      sync_in <= #(CLOCK_TO_OUT_PS) (machine_cycle + 1 < MACHINE_CYCLES) && sync_edge[machine_cycle + 1];
      #1000;
      if (current_slot + 1 < slot_count && machine_cycle == slot_first[current_slot + 1]) begin
        current_slot++;
        slot_tag[current_slot] = m_slot_tag;
        if (!m_slot_start || m_slot_event != slot_event[current_slot] ||
            (current_slot > 0 && m_slot_tag != slot_tag[current_slot - 1] + 1'b1))
          fail($sformatf("slot %0d: slot timer start %0b event %0d tag %0d, planned at cycle %0d with event %0d",
                         current_slot, m_slot_start, m_slot_event, m_slot_tag, machine_cycle, slot_event[current_slot]));
      end else if (current_slot >= 0 && m_slot_tag != slot_tag[current_slot]) begin
        fail($sformatf("machine cycle %0d: slot timer started a slot that the plan does not have", machine_cycle));
      end
    end
  end

  // ---------------------------------------------------------------- resets and lanes

  initial begin : resets
    wait (machine_cycle == 0);
    rst_core <= #(CLOCK_TO_OUT_PS) 1'b0;
    @(posedge sclk[0]);
    rx_rst[0] <= #(CLOCK_TO_OUT_PS) 1'b0;
    @(posedge sclk[1]);
    rx_rst[1] <= #(CLOCK_TO_OUT_PS) 1'b0;
  end

  // each lane 0 to 20 bits and a fraction of a bit late
  function automatic longint lane_delay(input int l);
    return 100 + bit_time((l * 5) % 21) + (l * 337) % 2083;
  endfunction

  for (genvar l = 0; l < 24; l++) begin : g_channel
    initial begin
      wait (machine_cycle == 0);
      for (longint b = 0; b < BITS; b++) begin
        longint t;
        t = slot_zero_time + bit_time(b) + lane_delay(l);
        if (t > $time) #(t - $time);
        rx_line[l] = tx_bits[l][b];
      end
    end
  end

  // ---------------------------------------------------------------- core side checks

  // A read of slot k presents hit j of lane l in window cycle 5j + l div 5, and
  // the statuses in window cycle 48. Window cycle 0 is four core cycles after
  // the cycle of rx_read_start.
  localparam int WINDOW_DELAY = 4;

  int          read_count = 0;
  longint      read_start [4];
  int          read_slot [4];
  bit          read_stopped [4];
  logic [7:0]  observed_valid [4][24];
  hit_word_t   observed_word [4][24][8];
  bit          status_checked [2][SLOTS_MAX];
  int          slots_checked = 0, lanes_checked = 0, reads_stopped = 0, cut_reads_started = 0;
  int          burst_wrong [BURSTS + 1];          // lane results wrong after each burst, and before the first
  int          burst_first_wrong [BURSTS + 1];    // slot after the burst of the first one

  initial for (int i = 0; i <= BURSTS; i++) begin
    burst_wrong[i] = 0;
    burst_first_wrong[i] = -1;
  end

  function automatic int slot_of_tag(input slot_tag_t tag);
    for (int k = current_slot; k >= 0 && k > current_slot - 8; k--)
      if (slot_tag[k] == tag) return k;
    return -1;
  endfunction

  task automatic check_status(input int b, input int r, input longint core_cycle);
    int k;
    k = read_slot[r];
    if (k < 0) begin
      fail($sformatf("bank %0d status for a read of no planned slot", b));
      return;
    end
    if (read_stopped[r] || slot_cut(k)) begin
      fail($sformatf("bank %0d status for slot %0d, which a sync cut after %0d machine cycles", b, k, slot_length[k]));
      return;
    end
    status_checked[b][k] = 1;
    if (k < CHECK_FIRST) return;
    if (b == 0) slots_checked++;
    for (int m = 0; m < 12; m++) begin
      int l;
      lane_status_t expected;
      logic [7:0] expected_valid;
      l = 12 * b + m;
      expected = frame_truncated[k][l] ? LANE_TRUNCATED : LANE_GOOD;
      expected_valid = 8'((9'd1 << frame_count[k][l]) - 1);
      lanes_checked++;
      if (rx_status[b][m] != expected || observed_valid[r][l] != expected_valid) begin
        burst_wrong[burst_of(k) + 1]++;
        if (burst_first_wrong[burst_of(k) + 1] < 0) burst_first_wrong[burst_of(k) + 1] = k - nearest_burst(k);
      end
      if (rx_status[b][m] != expected || observed_valid[r][l] != expected_valid)
        fail($sformatf("slot %0d (event %0d, %0d after burst %0d) lane %0d: status %s hits %08b, sent %s hits %08b",
                       k, slot_event[k], k - nearest_burst(k), burst_of(k), l, rx_status[b][m].name(),
                       observed_valid[r][l], expected.name(), expected_valid));
      for (int j = 0; j < 8; j++)
        if (observed_valid[r][l][j] && expected_valid[j] && observed_word[r][l][j] != frame_word[k][l][j])
          fail($sformatf("slot %0d lane %0d hit %0d: word %06x, sent %06x", k, l, j,
                         observed_word[r][l][j], frame_word[k][l][j]));
    end
  endtask

  function automatic int burst_of(input int k);
    int found;
    found = -1;
    for (int i = 0; i < BURSTS; i++) if (burst_slot[i] <= k) found = i;
    return found;
  endfunction

  function automatic int nearest_burst(input int k);
    int i;
    i = burst_of(k);
    return (i < 0) ? 0 : burst_slot[i];
  endfunction

  initial begin : core_monitor
    longint core_cycle;
    wait (machine_cycle == 0);
    core_cycle = 0;
    forever begin
      @(negedge clk_core);
      core_cycle++;
      if (rx_read_start) begin
        int r;
        r = read_count % 4;
        read_count++;
        read_start[r] = core_cycle;
        read_slot[r] = slot_of_tag(rx_read_tag);
        read_stopped[r] = 0;
        for (int l = 0; l < 24; l++) observed_valid[r][l] = '0;
        if (read_slot[r] < 0) fail($sformatf("read of tag %0d, which no recent slot has", rx_read_tag));
        else if (slot_cut(read_slot[r])) cut_reads_started++;
      end
      if (rx_read_stop) begin
        if (read_count == 0) fail("rx_read_stop without a read");
        else begin
          read_stopped[(read_count - 1) % 4] = 1;
          reads_stopped++;
        end
      end
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < 12; m++)
          if (rx_hit_valid[b][m]) begin
            int r, l, window_cycle;
            l = 12 * b + m;
            r = (read_count - 1) % 4;
            window_cycle = int'(core_cycle - read_start[r]) - WINDOW_DELAY;
            if (read_count == 0 || window_cycle < 0 || window_cycle >= 40 || window_cycle % 5 != l / 5) begin
              fail($sformatf("lane %0d hit in window cycle %0d", l, window_cycle));
            end else begin
              observed_valid[r][l][window_cycle / 5] = 1'b1;
              observed_word[r][l][window_cycle / 5] = rx_hit_word[b][m];
            end
          end
        if (rx_status_valid[b]) begin
          int r;
          r = -1;
          for (int i = 0; i < 4; i++)
            if (i < read_count && read_start[i] == core_cycle - WINDOW_DELAY - 48) r = i;
          if (r < 0) fail($sformatf("bank %0d status in no read's window cycle 48", b));
          else check_status(b, r, core_cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------- end

  initial begin : finish
    wait (current_slot >= 0);
    wait (machine_cycle == last_cycle - 1);
    $display("sync bursts: %0d, lengths 1 to 130 machine cycles", BURSTS);
    $display("receive: %0d slots and %0d lane results checked exactly, %0d reads stopped by a cut (%0d of cut slots)",
             slots_checked, lanes_checked, reads_stopped, cut_reads_started);
    for (int i = 0; i <= BURSTS; i++)
      if (burst_wrong[i] != 0) begin
        if (i == 0) $display("wrong before the bursts: %0d lane results", burst_wrong[i]);
        else $display("wrong after burst %0d (cycle %0d, %0d syncs): %0d lane results, the first in slot %0d after it",
                      i - 1, BURST_CYCLE[i - 1], BURST_LENGTH[i - 1], burst_wrong[i], burst_first_wrong[i]);
      end
    for (int k = CHECK_FIRST; k < current_slot - 3; k++)
      for (int b = 0; b < 2; b++)
        if (!slot_cut(k) && !status_checked[b][k])
          fail($sformatf("bank %0d gave no status for slot %0d (event %0d)", b, k, slot_event[k]));
    for (int b = 0; b < 2; b++)
      if (rx_aligned[b] != '1) fail($sformatf("bank %0d lanes aligned %03x", b, rx_aligned[b]));
    if (errors != 0) $fatal(1, "sync bursts failed with %0d errors", errors);
    $display("PASS tb_link_sync");
    $finish;
  end

  initial begin : watchdog
    #(longint'(MACHINE_CYCLES) * 25000 + 20000000);
    $fatal(1, "sync bursts timed out in machine cycle %0d", machine_cycle);
  end

endmodule

// Transmitter-to-receiver loopback through the I/O and clock primitive models
`timescale 1ps/1ps
module tb_link_loop;
  import seeder_pkg::*;
  import link_code_pkg::*;

  // run length and fault schedule, in slots
  localparam int SLOTS          = 520;
  localparam int STARTUP_LIMIT  = 200;   // every lane exact by then
  localparam int CRC_SLOT       = 212;   // receive slot and lane of each fault
  localparam int CRC_LANE       = 3;
  localparam int CODE_SLOT      = 214;
  localparam int CODE_LANE      = 14;
  localparam int STOP_LANE      = 9;
  localparam int STOP_FIRST     = 220;
  localparam int STOP_RESUME    = 226;
  localparam int SHIFT_BITS     = 3;
  localparam int RECOVER_LIMIT  = 100;
  localparam int DRIFT_LANE     = 20;
  localparam int DRIFT_PS       = 500;
  localparam int DISABLE_LANE   = 22;
  localparam int DISABLE_FIRST  = 240;
  localparam int DISABLE_LAST   = 244;
  localparam int TX_RESET_SLOT  = 260;
  localparam int RX_RESET_SLOT  = 300;   // left bank only
  localparam int RX_RESET_LIMIT = 150;
  localparam int CORE_READ_RESET_SLOT   = 470;
  localparam int CORE_RECORD_RESET_SLOT = 480;
  localparam int LOOP_SLOTS     = 5;     // frame n of the transmitter is received in slot n + 5
  localparam int LOOP_BITS      = 490;

  localparam int  BIT_SLOTS = SLOTS * 288 + 4000;
  localparam longint HALF_BIT_PS = 1042;
  // Testbench drives change this long after their clock edge, so that no
  // device register sees them on the launching edge.
  localparam int CLOCK_TO_OUT_PS = 100;

  int record_cycle;
  int trace_lane;                         // print every result of this lane
  int extra_delay_ps;                     // added to every lane, to find the timing margin
  initial if (!$value$plusargs("extra_delay_ps=%d", extra_delay_ps)) extra_delay_ps = 0;
  initial if (!$value$plusargs("trace_lane=%d", trace_lane)) trace_lane = -1;                       // core cycle of tx_record_valid after the slot start
  int errors = 0;

  function automatic longint bit_time(input longint b);
    return (b * 25000 + 6) / 12;
  endfunction

  function automatic longint frame_start_bit(input int n);
    return 10 * ((288 * longint'(n) + 9) / 10 + 95);
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) $display("%0t FAIL %s", $time, what);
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

  // edge clocks and dividers: left, right, transmit
  wire [2:0] eclk, sclk;
  logic [2:0] divider_reset = 3'b111;
  logic [2:0] divider_align = 3'b000;
  time sclk_rise [3];

  for (genvar k = 0; k < 3; k++) begin : g_clock
    ECLKSYNCB u_sync (.ECLKI(eclk_pll), .STOP(1'b0), .ECLKO(eclk[k]));
    CLKDIVF #(.DIV("2.0")) u_divider (.CLKI(eclk[k]), .RST(divider_reset[k]),
                                      .ALIGNWD(divider_align[k]), .CDIVX(sclk[k]));
    always @(posedge sclk[k]) sclk_rise[k] = $time;
  end

  // ---------------------------------------------------------------- devices

  logic [23:0]  rx_line = '0;
  logic [1:0]   rx_rst = 2'b11;
  logic         tx_rst = 1'b1, schedule_rst = 1'b1;
  logic         rst_core = 1'b1;
  logic         m_slot_start = 1'b0;
  logic [15:0]  m_slot_event = '0;
  logic [2:0]   m_slot_phase = '0;
  slot_tag_t    m_slot_tag = '0;
  logic         rx_read_start = 1'b0;
  slot_tag_t    rx_read_tag = '0;
  logic [23:0]  lane_enable = '1;
  logic [11:0]  rx_hit_valid [2];
  hit_word_t    rx_hit_word [2][12];
  logic         rx_status_valid [2];
  lane_status_t rx_status [2][12];
  logic [11:0]  rx_aligned [2];

  logic         tx_record_valid = 1'b0;
  slot_tag_t    tx_record_tag = '0;
  event_word_t  tx_event_word = '0;
  logic [23:0]  tx_lane_flags = '0;
  seed_word_t   tx_seeds [32];
  wire  [7:0]   tx_pad;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    link_rx_bank #(.FIRST_LANE(12 * b)) u_bank (
      .rx_pad(rx_line[12 * b +: 12]), .eclk(eclk[b]), .sclk(sclk[b]), .rx_rst(rx_rst[b]),
      .m_slot_start(m_slot_start), .m_slot_event(m_slot_event), .m_slot_phase(m_slot_phase),
      .m_slot_tag(m_slot_tag), .clk_core(clk_core), .rst_core(rst_core),
      .rx_read_start(rx_read_start), .rx_read_tag(rx_read_tag), .rx_read_stop(1'b0),
      .lane_enable(lane_enable[12 * b +: 12]),
      .rx_hit_valid(rx_hit_valid[b]), .rx_hit_word(rx_hit_word[b]),
      .rx_status_valid(rx_status_valid[b]), .rx_status(rx_status[b]), .rx_aligned(rx_aligned[b]));
  end

  // the lanes' registered frame flags need two link cycles between frame symbols
  for (genvar b = 0; b < 2; b++) begin : g_spacing
    for (genvar m = 0; m < 12; m++) begin : g_lane
      logic previous_symbol = 1'b0;
      always @(posedge sclk[b]) begin
        if (g_bank[b].u_bank.g_lane[m].u_lane.sym_valid && previous_symbol &&
            g_bank[b].u_bank.g_lane[m].u_lane.in_frame)
          fail($sformatf("lane %0d: frame symbols in consecutive link cycles", 12 * b + m));
        previous_symbol <= g_bank[b].u_bank.g_lane[m].u_lane.sym_valid;
      end
    end
  end

  // a pending hit is written from the lane's output registers, which must not
  // change before the write
  for (genvar b = 0; b < 2; b++) begin : g_pending
    for (genvar m = 0; m < 12; m++) begin : g_lane
      always @(posedge sclk[b])
        if ((g_bank[b].u_bank.g_lane[m].u_lane.hit_end || g_bank[b].u_bank.g_lane[m].u_lane.skip_hit) &&
            g_bank[b].u_bank.pending[m])
          fail($sformatf("lane %0d: hit output changed while its previous hit was pending", 12 * b + m));
    end
  end

  link_tx u_tx (
    .tx_pad(tx_pad), .eclk(eclk[2]), .sclk(sclk[2]), .tx_rst(tx_rst), .schedule_rst(schedule_rst),
    .m_slot_start(m_slot_start), .m_slot_event(m_slot_event), .m_slot_phase(m_slot_phase),
    .m_slot_tag(m_slot_tag), .clk_core(clk_core), .rst_core(rst_core),
    .tx_record_valid(tx_record_valid), .tx_record_tag(tx_record_tag),
    .tx_event_word(tx_event_word), .tx_lane_flags(tx_lane_flags), .tx_seeds(tx_seeds));

  // ---------------------------------------------------------------- records

  logic        record_sent [SLOTS];
  event_word_t record_event_word [SLOTS];
  logic [23:0] record_flags [SLOTS];
  seed_word_t  record_seeds [SLOTS][32];

  // frames that carry an injected fault keep a clean header
  function automatic bit fault_frame(input int n, input int i);
    return (n + LOOP_SLOTS == CRC_SLOT && i == CRC_LANE % 8) ||
           (n + LOOP_SLOTS == CODE_SLOT && i == CODE_LANE % 8);
  endfunction

  task automatic make_record(input int n);
    for (int i = 0; i < 8; i++) begin
      int roll;
      logic [7:0] header;
      logic [3:0] count;
      logic [2:0] event_bits;
      roll = int'($urandom % 100);
      count = 4'($urandom % 9);
      event_bits = 3'(n + LOOP_SLOTS);
      header = {1'b0, event_bits, count};
      if (fault_frame(n, i))               header[3:0] = 4'd8;
      else if (roll < 3)                   header[3:0] = 4'(9 + $urandom % 7);
      else if (roll < 6 && n % 8 == 3)     header[6:4] = event_bits ^ 3'(1 + $urandom % 7);
      else if (roll < 9)                   header[7] = 1'b1;
      record_flags[n][3 * i +: 3] = header[7:5];
      record_event_word[n][5 * i +: 5] = header[4:0];
    end
    for (int k = 0; k < 32; k++) record_seeds[n][k] = {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
    record_sent[n] = (n % 37) != 20;
  endtask

  function automatic seed_word_t sent_seed(input int n, input int k);
    return (k < int'(record_event_word[n][21:16])) ? record_seeds[n][k] : 48'd0;
  endfunction

  // ---------------------------------------------------------------- machine domain

  longint slot_zero_time = -1;
  int     current_slot = -1;

  initial begin : machine
    int count;
    wait (pll_lock);
    repeat (40) @(posedge clk_machine);
    wait (divider_reset == 3'b000 && divider_align == 3'b000);
    repeat (8) @(posedge clk_machine);
    count = 0;
    forever begin
      @(posedge clk_machine);
      if (count == 0) begin
        current_slot++;
        if (current_slot == 0) slot_zero_time = $time;
        m_slot_start <= #(CLOCK_TO_OUT_PS) 1'b1;
        m_slot_event <= #(CLOCK_TO_OUT_PS) 16'(current_slot);
        m_slot_phase <= #(CLOCK_TO_OUT_PS) 3'(current_slot % 5);
        m_slot_tag <= #(CLOCK_TO_OUT_PS) SLOT_TAG_BITS'(current_slot);
      end else begin
        m_slot_start <= #(CLOCK_TO_OUT_PS) 1'b0;
      end
      count = (count + 1) % 24;
    end
  end

  // divider phase: the divided clock must rise with the machine clock
  initial begin : dividers
    wait (pll_lock);
    repeat (4) @(posedge clk_machine);
    for (int k = 0; k < 3; k++) begin
      repeat (k) @(posedge eclk_pll);
      #100;
      divider_reset[k] = 1'b0;
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      repeat (3) @(posedge clk_machine);
      @(posedge clk_machine);
      #10;
      for (int k = 0; k < 3; k++)
        if (sclk_rise[k] != $time - 10) begin
          $display("%0t divider %0d in the wrong phase, slipping one edge clock cycle", $time, k);
          divider_align[k] = 1'b1;
        end
      repeat (2) @(posedge eclk_pll);
      divider_align = 3'b000;
    end
    @(posedge clk_machine);
    #10;
    for (int k = 0; k < 3; k++)
      if (sclk_rise[k] != $time - 10) fail($sformatf("divider %0d phase not corrected", k));
  end

  // ---------------------------------------------------------------- link resets

  initial begin : link_resets
    wait (current_slot == 0);
    @(posedge sclk[2]);
    tx_rst <= #(CLOCK_TO_OUT_PS) 1'b0;
    schedule_rst <= #(CLOCK_TO_OUT_PS) 1'b0;
    @(posedge sclk[0]);
    rx_rst[0] <= #(CLOCK_TO_OUT_PS) 1'b0;
    @(posedge sclk[1]);
    rx_rst[1] <= #(CLOCK_TO_OUT_PS) 1'b0;

    // transmit reset ends so that the slot marker arrives in the first cycle after it
    wait (current_slot == TX_RESET_SLOT - 1);
    wait (current_slot == TX_RESET_SLOT);
    @(posedge sclk[2]);
    tx_rst <= #(CLOCK_TO_OUT_PS) 1'b1;
    wait (current_slot == TX_RESET_SLOT + 1);
    @(posedge sclk[2]);
    tx_rst <= #(CLOCK_TO_OUT_PS) 1'b0;

    wait (current_slot == RX_RESET_SLOT);
    @(posedge sclk[0]);
    rx_rst[0] <= #(CLOCK_TO_OUT_PS) 1'b1;
    repeat (30) @(posedge sclk[0]);
    wait (current_slot == RX_RESET_SLOT + 1);
    @(posedge sclk[0]);
    rx_rst[0] <= #(CLOCK_TO_OUT_PS) 1'b0;
  end

  // ---------------------------------------------------------------- core domain

  int observed_count [4][24];
  logic [7:0] observed_valid [4][24];
  hit_word_t  observed_word [4][24][8];

  initial begin : core
    if (!$value$plusargs("record_cycle=%d", record_cycle)) record_cycle = 153;
    for (int n = 0; n < SLOTS; n++) make_record(n);
    wait (current_slot == 0);
    forever begin
      longint global_cycle;
      int slot, cycle;
      @(posedge clk_core);
      global_cycle = ($time - slot_zero_time) / 12500;
      slot = int'(global_cycle / 48);
      cycle = int'(global_cycle % 48);

      if (slot == 1 && cycle == 0) rst_core <= #(CLOCK_TO_OUT_PS) 1'b0;

      // core reset that ends just before a receive read
      if (slot == CORE_READ_RESET_SLOT && cycle == 10) rst_core <= #(CLOCK_TO_OUT_PS) 1'b1;
      if (slot == CORE_READ_RESET_SLOT && cycle == 18) rst_core <= #(CLOCK_TO_OUT_PS) 1'b0;
      // core reset that ends just before a record
      if (slot == CORE_RECORD_RESET_SLOT && cycle == 2) rst_core <= #(CLOCK_TO_OUT_PS) 1'b1;
      if (slot == CORE_RECORD_RESET_SLOT && cycle == (record_cycle - 144)) rst_core <= #(CLOCK_TO_OUT_PS) 1'b0;

      rx_read_start <= #(CLOCK_TO_OUT_PS) 1'b0;
      if (cycle == 18) begin
        rx_read_start <= #(CLOCK_TO_OUT_PS) 1'b1;
        rx_read_tag <= #(CLOCK_TO_OUT_PS) SLOT_TAG_BITS'(slot);
        for (int l = 0; l < 24; l++) begin
          observed_valid[slot % 4][l] = '0;
          observed_count[slot % 4][l] = 0;
        end
      end

      tx_record_valid <= #(CLOCK_TO_OUT_PS) 1'b0;
      if (global_cycle - 144 >= 0 && (global_cycle - 144) % 48 == longint'(record_cycle - 144)) begin
        int n;
        n = int'((global_cycle - record_cycle) / 48);
        if (n >= 0 && n < SLOTS && record_sent[n]) begin
          tx_record_valid <= #(CLOCK_TO_OUT_PS) 1'b1;
          tx_record_tag <= #(CLOCK_TO_OUT_PS) SLOT_TAG_BITS'(n);
          tx_event_word <= #(CLOCK_TO_OUT_PS) record_event_word[n];
          tx_lane_flags <= #(CLOCK_TO_OUT_PS) record_flags[n];
          for (int k = 0; k < 32; k++) tx_seeds[k] <= #(CLOCK_TO_OUT_PS) record_seeds[n][k];
        end
      end

      if (slot == DISABLE_FIRST && cycle == 23) lane_enable[DISABLE_LANE] <= #(CLOCK_TO_OUT_PS) 1'b0;
      if (slot == DISABLE_LAST + 1 && cycle == 23) lane_enable[DISABLE_LANE] <= #(CLOCK_TO_OUT_PS) 1'b1;
    end
  end

  // ---------------------------------------------------------------- transmit monitor

  bit tx_bits [8][BIT_SLOTS];

  initial begin : transmit_monitor
    wait (current_slot == 0);
    for (longint b = 0; b < BIT_SLOTS; b++) begin
      longint t;
      t = slot_zero_time + bit_time(b) + HALF_BIT_PS;
      if (t > $time) #(t - $time);
      for (int i = 0; i < 8; i++) tx_bits[i][b] = tx_pad[i];
    end
  end

  function automatic logic [9:0] tx_code(input int lane, input longint first_bit);
    logic [9:0] code;
    for (int b = 0; b < 10; b++) code[9 - b] = (first_bit + b >= 0) ? tx_bits[lane][first_bit + b] : 1'b0;
    return code;
  endfunction

  // ---------------------------------------------------------------- channel

  function automatic longint lane_delay(input int l, input longint b);
    longint delay;
    delay = bit_time(LOOP_BITS + (l * 5) % 21) + (l * 337) % 2083 + extra_delay_ps;
    if (l == DRIFT_LANE) delay += (b * DRIFT_PS) / BIT_SLOTS;
    if (l == STOP_LANE && b >= frame_start_bit(STOP_RESUME - LOOP_SLOTS) - 40) delay += bit_time(SHIFT_BITS);
    return delay;
  endfunction

  function automatic logic [9:0] fault_code(input int l, input int slot, input int symbol, input logic [9:0] code);
    logic [9:0] replaced;
    replaced = code;
    if (l == CRC_LANE && slot == CRC_SLOT && symbol == 5)
      replaced = (code == 10'b1010101010) ? 10'b0101010101 : 10'b1010101010;
    if (l == CODE_LANE && slot == CODE_SLOT && symbol == 9) replaced = 10'b0000000000;
    return replaced;
  endfunction

  function automatic logic channel_bit(input int l, input longint b);
    int n;
    longint start;
    logic value;
    value = tx_bits[l % 8][b];
    n = int'((b - 950) / 288);
    for (int m = n - 1; m <= n + 1; m++) begin
      if (m < 0) continue;
      start = frame_start_bit(m);
      if (b >= start && b < start + 270) begin
        int symbol;
        logic [9:0] code;
        symbol = int'((b - start) / 10);
        code = tx_code(l % 8, start + 10 * symbol);
        code = fault_code(l, m + LOOP_SLOTS, symbol, code);
        value = code[9 - int'((b - start) % 10)];
      end
    end
    if (l == STOP_LANE && b >= frame_start_bit(STOP_FIRST - LOOP_SLOTS) - 10 &&
        b < frame_start_bit(STOP_RESUME - LOOP_SLOTS) - 10) value = 1'b0;
    return value;
  endfunction

  for (genvar l = 0; l < 24; l++) begin : g_channel
    initial begin
      wait (current_slot == 0);
      for (longint b = 0; b < BIT_SLOTS - 600; b++) begin
        longint t;
        t = slot_zero_time + bit_time(b) + lane_delay(l, b);
        if (t > $time) #(t - $time);
        rx_line[l] = channel_bit(l, b);
      end
    end
  end

  // ---------------------------------------------------------------- expected receive results

  lane_status_t expected_status;
  logic [7:0]   expected_used;
  hit_word_t    expected_word [8];

  task automatic expect_lane(input int slot, input int l);
    int n;
    logic [9:0] code [27];
    logic [7:0] data [27];
    logic       error [27];
    logic       header_error, count_error, mismatch, code_errors;
    logic [7:0] crc;

    n = slot - LOOP_SLOTS;
    expected_used = '0;
    for (int j = 0; j < 8; j++) expected_word[j] = '0;
    if (!lane_enable[l]) begin
      expected_status = LANE_DISABLED;
      return;
    end
    if (n < 0) begin
      expected_status = LANE_MISSING;
      return;
    end
    for (int s = 0; s < 27; s++) begin
      logic [9:0] decoded;
      code[s] = fault_code(l, slot, s, tx_code(l % 8, frame_start_bit(n) + 10 * s));
      decoded = decode(code[s]);
      data[s] = decoded[7:0];
      error[s] = decoded[9] || decoded[8];
    end
    if (code[0] != 10'b1101101000 && code[0] != 10'b0010010111) begin
      expected_status = LANE_MISSING;
      return;
    end
    header_error = error[1];
    count_error = !header_error && data[1][3:0] > 4'd8;
    mismatch = header_error || data[1][6:4] != 3'(slot);
    code_errors = 1'b0;
    crc = crc8_byte(8'h00, data[1]);
    for (int s = 2; s <= 26; s++) code_errors |= error[s];
    for (int s = 2; s <= 25; s++) crc = crc8_byte(crc, data[s]);
    if (count_error)             expected_status = LANE_COUNT;
    else if (mismatch)           expected_status = LANE_MISMATCH;
    else if (code_errors)        expected_status = LANE_CODE;
    else if (crc != data[26])    expected_status = LANE_CRC;
    else if (data[1][7])         expected_status = LANE_TRUNCATED;
    else                         expected_status = LANE_GOOD;
    for (int j = 0; j < 8; j++) begin
      expected_word[j] = {data[2 + 3 * j], data[3 + 3 * j], data[4 + 3 * j]};
      expected_used[j] = !count_error && !mismatch && j < int'(data[1][3:0]) &&
                         !error[2 + 3 * j] && !error[3 + 3 * j] && !error[4 + 3 * j];
    end
  endtask

  // ---------------------------------------------------------------- receive checks

  // a lane is recovering until it first matches a frame with good data
  logic [23:0] recovering = '1;
  logic [23:0] reset_seen = '0;
  bit          status_delivered [2][SLOTS];
  int          recovering_since [24];
  int          recovery_limit [24];
  int          recovered_at [24];
  int          recovery_slots [24];
  int          exact_checks = 0, tolerant_checks = 0;
  int          stop_recovery_slots = -1;
  int          status_seen [8];

  initial for (int l = 0; l < 24; l++) begin
    recovering_since[l] = 0;
    recovery_limit[l] = STARTUP_LIMIT;
    recovered_at[l] = -1;
    recovery_slots[l] = -1;
  end

  task automatic start_recovery(input int l, input int slot, input int limit);
    recovering[l] = 1'b1;
    recovering_since[l] = slot;
    recovery_limit[l] = limit;
  endtask

  function automatic bit tolerant_window(input int slot, input int l);
    if (slot >= TX_RESET_SLOT + LOOP_SLOTS - 4 && slot <= TX_RESET_SLOT + LOOP_SLOTS + 3) return 1;
    if (slot >= CORE_READ_RESET_SLOT - 1 && slot <= CORE_READ_RESET_SLOT + 1) return 1;
    if (slot >= CORE_RECORD_RESET_SLOT + LOOP_SLOTS - 4 && slot <= CORE_RECORD_RESET_SLOT + LOOP_SLOTS + 1) return 1;
    if (slot >= CORE_RECORD_RESET_SLOT - 1 && slot <= CORE_RECORD_RESET_SLOT + 1) return 1;
    return 0;
  endfunction

  task automatic check_lane(input int slot, input int l, input lane_status_t status);
    bit exact_match, flagged;
    int b;
    b = l / 12;
    expect_lane(slot, l);
    exact_match = status == expected_status && observed_valid[slot % 4][l] == expected_used;
    for (int j = 0; j < 8; j++)
      if (expected_used[j] && observed_word[slot % 4][l][j] != expected_word[j]) exact_match = 0;
    status_seen[status]++;
    if (slot == CRC_SLOT && l == CRC_LANE && status != LANE_CRC)
      fail($sformatf("lane %0d slot %0d: CRC error reported as %s", l, slot, status.name()));
    if (slot == CODE_SLOT && l == CODE_LANE && status != LANE_CODE)
      fail($sformatf("lane %0d slot %0d: code error reported as %s", l, slot, status.name()));

    if (slot == STOP_FIRST && l == STOP_LANE) start_recovery(l, STOP_RESUME, STOP_RESUME + RECOVER_LIMIT);
    if (slot >= RX_RESET_SLOT && l < 12 && !reset_seen[l]) begin
      reset_seen[l] = 1'b1;
      start_recovery(l, RX_RESET_SLOT + 2, RX_RESET_SLOT + RX_RESET_LIMIT);
    end
    if (trace_lane == l)
      $display("slot %0d lane %0d: status %s hits %08b, expected %s hits %08b%s", slot, l, status.name(),
               observed_valid[slot % 4][l], expected_status.name(), expected_used, recovering[l] ? " recovering" : "");
    if (slot >= TX_RESET_SLOT + LOOP_SLOTS - 4 && slot == TX_RESET_SLOT + LOOP_SLOTS - 4)
      start_recovery(l, TX_RESET_SLOT + LOOP_SLOTS + 3, TX_RESET_SLOT + LOOP_SLOTS + 40);

    if (recovering[l] && slot >= recovering_since[l] && exact_match &&
        (expected_status == LANE_GOOD || expected_status == LANE_TRUNCATED)) begin
      recovering[l] = 1'b0;
      recovered_at[l] = slot;
      recovery_slots[l] = slot - recovering_since[l];
      if (l == STOP_LANE && recovering_since[l] == STOP_RESUME) stop_recovery_slots = recovery_slots[l];
    end

    if (recovering[l] || tolerant_window(slot, l)) begin
      tolerant_checks++;
      if (recovering[l] && slot > recovery_limit[l])
        fail($sformatf("lane %0d not back by slot %0d (since slot %0d)", l, recovery_limit[l], recovering_since[l]));
      flagged = lane_flagged(status) && status != LANE_CRC;
      if (!flagged && !exact_match)
        fail($sformatf("slot %0d lane %0d: unflagged status %s differs from expected %s (recovering)",
                       slot, l, status.name(), expected_status.name()));
      for (int j = 0; j < 8; j++)
        if (observed_valid[slot % 4][l][j] && observed_word[slot % 4][l][j] != expected_word[j])
          fail($sformatf("slot %0d lane %0d hit %0d: word %06x, sent %06x (recovering)",
                         slot, l, j, observed_word[slot % 4][l][j], expected_word[j]));
    end else begin
      exact_checks++;
      if (!exact_match) begin
        fail($sformatf("slot %0d lane %0d: status %s hits %08b, expected %s hits %08b",
                       slot, l, status.name(), observed_valid[slot % 4][l], expected_status.name(), expected_used));
        for (int j = 0; j < 8; j++)
          if (expected_used[j] && observed_word[slot % 4][l][j] != expected_word[j])
            fail($sformatf("  hit %0d word %06x expected %06x", j, observed_word[slot % 4][l][j], expected_word[j]));
      end
    end
  endtask

  initial begin : receive_monitor
    wait (current_slot == 0);
    forever begin
      longint global_cycle, since_window;
      @(negedge clk_core);
      global_cycle = ($time - slot_zero_time - 6250) / 12500;
      since_window = global_cycle - 22;
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < 12; m++) begin
          int l, slot, window_cycle, j;
          l = 12 * b + m;
          if (rx_hit_valid[b][m]) begin
            slot = int'(since_window / 48);
            window_cycle = int'(since_window % 48);
            if (window_cycle >= 40 || (window_cycle - l / 5) % 5 != 0 || window_cycle < l / 5) begin
              fail($sformatf("lane %0d hit in window cycle %0d", l, window_cycle));
            end else begin
              j = (window_cycle - l / 5) / 5;
              observed_valid[slot % 4][l][j] = 1'b1;
              observed_word[slot % 4][l][j] = rx_hit_word[b][m];
            end
          end
        end
        if (rx_status_valid[b]) begin
          int slot;
          if (since_window % 48 != 0) fail($sformatf("bank %0d status in window cycle %0d", b, since_window % 48 + 48));
          slot = int'(since_window / 48) - 1;
          if (slot >= 0 && slot < SLOTS) status_delivered[b][slot] = 1;
          if (slot >= 0 && slot < SLOTS - 8)
            for (int m = 0; m < 12; m++) check_lane(slot, 12 * b + m, rx_status[b][m]);
        end
      end
    end
  end

  // ---------------------------------------------------------------- transmit checks

  int tx_frames_exact = 0, tx_frames_flushed = 0, tx_frames_tolerant = 0;

  function automatic bit tx_tolerant(input int n);
    if (n < 2) return 1;
    if (n >= TX_RESET_SLOT - 4 && n <= TX_RESET_SLOT + 1) return 1;
    if (n >= CORE_RECORD_RESET_SLOT - 4 && n <= CORE_RECORD_RESET_SLOT) return 1;
    if (n >= CORE_READ_RESET_SLOT - 4 && n <= CORE_READ_RESET_SLOT) return 1;
    return 0;
  endfunction

  task automatic check_frame(input int n);
    logic [7:0] data [8][27];
    bit         as_record, as_flushed, timing_ok;
    event_word_t flushed_word;

    timing_ok = 1;
    for (int i = 0; i < 8; i++) begin
      logic [9:0] code;
      logic [9:0] decoded;
      code = tx_code(i, frame_start_bit(n));
      if (code != 10'b1101101000 && code != 10'b0010010111) timing_ok = 0;
      if (n > 0) begin
        code = tx_code(i, frame_start_bit(n) - 10);
        if (code != 10'b0011111010 && code != 10'b1100000101) timing_ok = 0;
      end
      for (int s = 1; s < 27; s++) begin
        decoded = decode(tx_code(i, frame_start_bit(n) + 10 * s));
        if (decoded[9] || decoded[8]) timing_ok = 0;
        data[i][s] = decoded[7:0];
      end
      begin
        logic [7:0] crc;
        crc = 8'h00;
        for (int s = 1; s < 26; s++) crc = crc8_byte(crc, data[i][s]);
        if (crc != data[i][26]) begin
          timing_ok = 0;
          if (trace_lane >= 0) $display("frame %0d lane %0d crc %02x sent %02x header %02x", n, i, crc, data[i][26], data[i][1]);
        end
      end
    end

    flushed_word = {12'd0, 1'b1, 11'd0, 16'(n)};
    as_record = record_sent[n];
    as_flushed = 1;
    for (int i = 0; i < 8; i++) begin
      if (data[i][1] != {record_flags[n][3 * i +: 3], record_event_word[n][5 * i +: 5]}) as_record = 0;
      if (data[i][1] != {3'b000, flushed_word[5 * i +: 5]}) as_flushed = 0;
      for (int p = 0; p < 4; p++) begin
        seed_word_t seed;
        seed = {data[i][2 + 6 * p], data[i][3 + 6 * p], data[i][4 + 6 * p],
                data[i][5 + 6 * p], data[i][6 + 6 * p], data[i][7 + 6 * p]};
        if (seed != sent_seed(n, 8 * p + i)) as_record = 0;
        if (seed != 48'd0) as_flushed = 0;
      end
    end

    if (tx_tolerant(n)) begin
      tx_frames_tolerant++;
      if (n >= 2 && !(n >= TX_RESET_SLOT - 4 && n <= TX_RESET_SLOT + 1) && !timing_ok)
        fail($sformatf("transmit frame %0d not at bit %0d or damaged", n, frame_start_bit(n)));
      if (timing_ok && !as_record && !as_flushed)
        fail($sformatf("transmit frame %0d is neither its record nor flushed", n));
    end else begin
      if (!timing_ok) begin
        fail($sformatf("transmit frame %0d not at bit %0d or damaged", n, frame_start_bit(n)));
        for (int offset = -300; offset <= 300; offset++) begin
          logic [9:0] code;
          code = tx_code(0, frame_start_bit(n) + offset);
          if (code == 10'b1101101000 || code == 10'b0010010111)
            $display("  lane 0 start of frame found at offset %0d bits", offset);
        end
      end
      else if (record_sent[n] && !as_record) fail($sformatf("transmit frame %0d does not carry its record", n));
      else if (!record_sent[n] && !as_flushed) fail($sformatf("transmit frame %0d should be flushed", n));
      else if (as_record) tx_frames_exact++;
      else tx_frames_flushed++;
    end
  endtask

  initial begin : transmit_checker
    wait (current_slot == 0);
    for (int slot = LOOP_SLOTS; slot < SLOTS - 2; slot++) begin
      wait (current_slot == slot);
      check_frame(slot - LOOP_SLOTS);
    end
  end

  // ---------------------------------------------------------------- end

  function automatic string delay_taps();
    string text;
    text = "";
    text = {text, $sformatf(" %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
      g_bank[0].u_bank.g_lane[0].u_lane.u_delay.tap, g_bank[0].u_bank.g_lane[1].u_lane.u_delay.tap,
      g_bank[0].u_bank.g_lane[2].u_lane.u_delay.tap, g_bank[0].u_bank.g_lane[3].u_lane.u_delay.tap,
      g_bank[0].u_bank.g_lane[4].u_lane.u_delay.tap, g_bank[0].u_bank.g_lane[5].u_lane.u_delay.tap,
      g_bank[0].u_bank.g_lane[6].u_lane.u_delay.tap, g_bank[0].u_bank.g_lane[7].u_lane.u_delay.tap,
      g_bank[0].u_bank.g_lane[8].u_lane.u_delay.tap, g_bank[0].u_bank.g_lane[9].u_lane.u_delay.tap,
      g_bank[0].u_bank.g_lane[10].u_lane.u_delay.tap, g_bank[0].u_bank.g_lane[11].u_lane.u_delay.tap)};
    text = {text, $sformatf(" %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
      g_bank[1].u_bank.g_lane[0].u_lane.u_delay.tap, g_bank[1].u_bank.g_lane[1].u_lane.u_delay.tap,
      g_bank[1].u_bank.g_lane[2].u_lane.u_delay.tap, g_bank[1].u_bank.g_lane[3].u_lane.u_delay.tap,
      g_bank[1].u_bank.g_lane[4].u_lane.u_delay.tap, g_bank[1].u_bank.g_lane[5].u_lane.u_delay.tap,
      g_bank[1].u_bank.g_lane[6].u_lane.u_delay.tap, g_bank[1].u_bank.g_lane[7].u_lane.u_delay.tap,
      g_bank[1].u_bank.g_lane[8].u_lane.u_delay.tap, g_bank[1].u_bank.g_lane[9].u_lane.u_delay.tap,
      g_bank[1].u_bank.g_lane[10].u_lane.u_delay.tap, g_bank[1].u_bank.g_lane[11].u_lane.u_delay.tap)};
    return text;
  endfunction

  initial begin : finish
    wait (current_slot == SLOTS - 1);
    $display("receive: %0d exact and %0d tolerant lane checks", exact_checks, tolerant_checks);
    $display("statuses seen: good %0d truncated %0d crc %0d code %0d mismatch %0d count %0d missing %0d disabled %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4],
             status_seen[5], status_seen[6], status_seen[7]);
    for (int b = 0; b < 2; b++)
      for (int slot = 2; slot < SLOTS - 8; slot++)
        if (!status_delivered[b][slot] && !(b == 0 && (slot == RX_RESET_SLOT - 1 || slot == RX_RESET_SLOT)) &&
            slot != CORE_READ_RESET_SLOT - 1 && slot != CORE_RECORD_RESET_SLOT - 1)
          fail($sformatf("bank %0d gave no status for slot %0d", b, slot));
    for (int l = 0; l < 24; l++)
      if (recovering[l]) fail($sformatf("lane %0d never recovered (since slot %0d)", l, recovering_since[l]));
    $display("lane %0d back %0d slots after it resumed (limit %0d)", STOP_LANE, stop_recovery_slots, RECOVER_LIMIT);
    if (stop_recovery_slots < 0) fail("stopped lane never came back");
    $display("left bank back after its reset: lane 0 %0d slots, lane 11 %0d slots", recovery_slots[0], recovery_slots[11]);
    $display("transmit: %0d frames with their record, %0d flushed as expected, %0d in reset windows",
             tx_frames_exact, tx_frames_flushed, tx_frames_tolerant);
    $display("input delay taps, lanes 0 to 23:%s", delay_taps());
    if (errors != 0) $fatal(1, "link loopback failed with %0d errors", errors);
    $display("PASS tb_link_loop");
    $finish;
  end

  initial begin : watchdog
    #(longint'(SLOTS + 60) * 600000 + 20000000);
    $fatal(1, "link loopback timed out in slot %0d", current_slot);
  end

endmodule

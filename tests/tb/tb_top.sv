// Top-level testbench: plays a case into the input lanes and captures the output frames
`timescale 1ps/1ps

`ifndef DUT_MODULE
`define DUT_MODULE seeder_top
`endif

module tb_top;

  parameter int VARIANT = 0;

  localparam int  IN_LANES    = 24;
  localparam int  OUT_LANES   = 8;
  localparam int  MAX_SYMBOLS = 1 << 16;
  localparam int  MAX_SLOTS   = 2048;
  localparam int  MAX_FAULTS  = 64;
  localparam int  FRAME_SYMBOLS = 27;
  localparam longint MCLK_PS  = 25000;
  localparam longint HALF_BIT_PS = 1042;
  localparam int  LATENCY_BITS = 950;
  localparam int  MIN_STEADY_EVENTS = 5;

  localparam logic [9:0] K28_5_NEG = 10'b0011111010;
  localparam logic [9:0] K28_5_POS = 10'b1100000101;
  localparam logic [9:0] K27_7_NEG = 10'b1101101000;
  localparam logic [9:0] K27_7_POS = 10'b0010010111;

  // bit grid of the machine clock, 12 bits per machine cycle
  function automatic longint bit_time(longint k);
    return (k * 25000 + 6) / 12;
  endfunction

  function automatic longint frame_symbol(longint n);
    return (288 * n + 9) / 10;
  endfunction

  // ---------------------------------------------------------------------
  // 8b/10b tables, filled from an encoder so that decoding accepts exactly
  // the codes of either running disparity

  logic [5:0] code6_neg [32];
  logic [3:0] code4_neg [8];
  logic [9:0] special_neg [12];
  logic [7:0] special_byte [12];
  logic [9:0] decode_table [1024];   // {valid, k, byte}

  function automatic int ones(logic [9:0] v);
    int count = 0;
    for (int i = 0; i < 10; i++) count += int'(v[i]);
    return count;
  endfunction

  function automatic logic [10:0] encode_data(logic [7:0] value, logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic rd_mid, alternate;
    x = value[4:0];
    y = value[7:5];
    six = code6_neg[x];
    if (rd && (ones({4'b0, six}) != 3 || x == 7)) six = ~six;
    rd_mid = rd ^ (ones({4'b0, six}) != 3);
    alternate = (y == 7) && ((!rd_mid && (x == 17 || x == 18 || x == 20)) ||
                             (rd_mid && (x == 11 || x == 13 || x == 14)));
    four = alternate ? 4'b0111 : code4_neg[y];
    if (rd_mid && (ones({6'b0, four}) != 2 || y == 3)) four = ~four;
    return {rd_mid ^ (ones({6'b0, four}) != 2), six, four};
  endfunction

  initial begin
    logic [10:0] coded;
    code6_neg = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001,
                  6'b011001, 6'b111000, 6'b111001, 6'b100101, 6'b010101, 6'b110100,
                  6'b001101, 6'b101100, 6'b011100, 6'b010111, 6'b011011, 6'b100011,
                  6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                  6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110,
                  6'b011110, 6'b101011};
    code4_neg = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    special_neg = '{10'b0011110100, 10'b0011111001, 10'b0011110101, 10'b0011110011,
                    10'b0011110010, 10'b0011111010, 10'b0011110110, 10'b0011111000,
                    10'b1110101000, 10'b1101101000, 10'b1011101000, 10'b0111101000};
    special_byte = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                     8'hF7, 8'hFB, 8'hFD, 8'hFE};
    for (int i = 0; i < 1024; i++) decode_table[i] = '0;
    for (int value = 0; value < 256; value++)
      for (int rd = 0; rd < 2; rd++) begin
        coded = encode_data(8'(value), 1'(rd));
        decode_table[coded[9:0]] = {2'b10, 8'(value)};
      end
    for (int i = 0; i < 12; i++) begin
      decode_table[special_neg[i]]  = {2'b11, special_byte[i]};
      decode_table[~special_neg[i]] = {2'b11, special_byte[i]};
    end
  end

  // ---------------------------------------------------------------------
  // case parameters

  string case_dir, out_dir, stim_path;
  int    n_symbols;
  longint stop_ps;
  longint reset_release_ps;
  longint osc_half_ps;
  int    board;
  int    check_event_number;
  int    first_checked, last_checked;

  logic [9:0] lane_codes [IN_LANES * MAX_SYMBOLS];
  longint lane_delay_ps [IN_LANES];
  longint drift_amplitude_ps [IN_LANES];
  longint drift_period_bits [IN_LANES];

  // syncs by the machine cycle whose edge samples them
  int     n_syncs;
  longint sync_edge [MAX_FAULTS];

  // Timings restarted by a sync: from slot timing_first on, input frame n
  // starts timing_origin machine cycles plus ceil(28.8 (n - timing_first))
  // symbols after time 0. Without entries slot 0 is at time 0.
  int     n_timings;
  longint timing_first [MAX_FAULTS];
  longint timing_origin [MAX_FAULTS];

  int     n_resets;
  int     reset_bit [MAX_FAULTS];
  longint reset_on_ps [MAX_FAULTS];
  longint reset_off_ps [MAX_FAULTS];

  int     n_steps;
  int     step_lane [MAX_FAULTS];
  longint step_bit [MAX_FAULTS];
  longint step_delay_ps [MAX_FAULTS];

  int     n_exempt;
  longint exempt_from [MAX_FAULTS];
  longint exempt_to [MAX_FAULTS];

  int     expected_event [MAX_SLOTS];   // -1 when the slot is not a case event

  // register accesses over SPI: a write, or a read whose value, or its
  // increase since the last read of the same address, must lie in a range
  int     n_spi;
  longint spi_slot [MAX_FAULTS];
  bit     spi_write [MAX_FAULTS];
  int     spi_address [MAX_FAULTS];
  longint spi_data [MAX_FAULTS];
  longint spi_min [MAX_FAULTS];
  longint spi_max [MAX_FAULTS];
  bit     spi_relative [MAX_FAULTS];

  // accepts by the machine cycle whose edge samples them
  int     n_accepts;
  longint accept_edge [MAX_FAULTS];
  int     expected_sram_writes;   // -1 when the case does not count them

  // spy records the SRAM must hold at the end, from the model
  int          n_spy;
  int          spy_number [MAX_FAULTS];
  int          spy_length [MAX_FAULTS];
  logic [35:0] spy_word [MAX_FAULTS][177];

  int errors;
  bit stim_ready;

  task automatic fail(string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  function automatic longint in_frame_bit(longint n);
    longint first = 0, origin = 0;
    for (int i = 0; i < n_timings; i++)
      if (n >= timing_first[i]) begin
        first = timing_first[i];
        origin = timing_origin[i];
      end
    return 12 * origin + 10 * frame_symbol(n - first);
  endfunction

  function automatic longint out_frame_bit(longint n);
    return in_frame_bit(n) + 10 * 95;
  endfunction

  task automatic read_stim();
    int fd, lane, status;
    string key;
    longint a, b, c;
    for (int l = 0; l < IN_LANES; l++) begin
      lane_delay_ps[l] = 0;
      drift_amplitude_ps[l] = 0;
      drift_period_bits[l] = 1;
    end
    for (int n = 0; n < MAX_SLOTS; n++) expected_event[n] = -1;
    n_syncs = 0; n_timings = 0; n_resets = 0; n_steps = 0; n_exempt = 0; n_spi = 0; n_accepts = 0; n_spy = 0;
    expected_sram_writes = -1;
    check_event_number = 1;
    osc_half_ps = 20001;
    reset_release_ps = 2_000_000;
    board = 0;
    first_checked = -1; last_checked = -1;

    fd = $fopen(stim_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", stim_path);
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%s", key);
      if (status != 1) break;
      case (key)
        "symbols":       status = $fscanf(fd, "%d", n_symbols);
        "board":         status = $fscanf(fd, "%d", board);
        "stop_ps":       status = $fscanf(fd, "%d", stop_ps);
        "reset_ps":      status = $fscanf(fd, "%d", reset_release_ps);
        "osc_half_ps":   status = $fscanf(fd, "%d", osc_half_ps);
        "event_check":   status = $fscanf(fd, "%d", check_event_number);
        "delay": begin
          status = $fscanf(fd, "%d %d", lane, a);
          lane_delay_ps[lane] = a;
        end
        "drift": begin
          status = $fscanf(fd, "%d %d %d", lane, a, b);
          drift_amplitude_ps[lane] = a;
          drift_period_bits[lane] = b;
        end
        "step": begin
          status = $fscanf(fd, "%d %d %d", lane, a, b);
          step_lane[n_steps] = lane; step_bit[n_steps] = a; step_delay_ps[n_steps] = b;
          n_steps++;
        end
        "sync": begin
          status = $fscanf(fd, "%d", a);
          sync_edge[n_syncs] = 24 * a;
          n_syncs++;
        end
        "sync_cycle": begin
          status = $fscanf(fd, "%d", a);
          sync_edge[n_syncs] = a;
          n_syncs++;
        end
        "timing": begin
          status = $fscanf(fd, "%d %d", a, b);
          if (n_timings > 0 && a <= timing_first[n_timings - 1]) $fatal(1, "%s: timings out of order", stim_path);
          timing_first[n_timings] = a; timing_origin[n_timings] = b;
          n_timings++;
        end
        "reset": begin
          status = $fscanf(fd, "%d %d %d", lane, a, b);
          reset_bit[n_resets] = lane; reset_on_ps[n_resets] = a; reset_off_ps[n_resets] = b;
          n_resets++;
        end
        "spi": begin
          status = $fscanf(fd, "%d %d %h %h %d %d %d", a, lane, spi_address[n_spi], spi_data[n_spi],
                           spi_min[n_spi], spi_max[n_spi], c);
          spi_slot[n_spi] = a; spi_write[n_spi] = lane != 0; spi_relative[n_spi] = c != 0;
          n_spi++;
        end
        "accept": begin
          status = $fscanf(fd, "%d", a);
          accept_edge[n_accepts] = 24 * a;
          n_accepts++;
        end
        "accept_cycle": begin
          status = $fscanf(fd, "%d", a);
          accept_edge[n_accepts] = a;
          n_accepts++;
        end
        "sram_writes":   status = $fscanf(fd, "%d", expected_sram_writes);
        "spy": begin
          status = $fscanf(fd, "%d %d", spy_number[n_spy], spy_length[n_spy]);
          if (status != 2 || spy_length[n_spy] < 6 || spy_length[n_spy] > 177)
            $fatal(1, "%s: bad spy record line", stim_path);
          for (int w = 0; w < spy_length[n_spy]; w++)
            if ($fscanf(fd, "%h", spy_word[n_spy][w]) != 1)
              $fatal(1, "%s: spy record %0d word %0d unreadable", stim_path, spy_number[n_spy], w);
          n_spy++;
        end
        "exempt": begin
          status = $fscanf(fd, "%d %d", a, b);
          exempt_from[n_exempt] = a; exempt_to[n_exempt] = b;
          n_exempt++;
        end
        "event": begin
          status = $fscanf(fd, "%d %d", a, c);
          if (a < 0 || a >= longint'(MAX_SLOTS)) $fatal(1, "event slot %0d out of range", a);
          expected_event[int'(a)] = int'(c);
          if (first_checked < 0 || int'(a) < first_checked) first_checked = int'(a);
          if (int'(a) > last_checked) last_checked = int'(a);
        end
        default: $fatal(1, "%s: unknown key %s", stim_path, key);
      endcase
      if (status < 1) $fatal(1, "%s: bad value after %s", stim_path, key);
    end
    $fclose(fd);

    if (n_symbols <= 0 || n_symbols > MAX_SYMBOLS) $fatal(1, "symbol count %0d out of range", n_symbols);
    if (first_checked < 0) $fatal(1, "%s lists no events", stim_path);
    if (n_syncs == 0) $fatal(1, "%s has no sync", stim_path);
    for (int i = 1; i < n_syncs; i++)
      if (sync_edge[i] <= sync_edge[i - 1]) $fatal(1, "%s: syncs out of order", stim_path);
    for (int i = 1; i < n_accepts; i++)
      if (accept_edge[i] <= accept_edge[i - 1]) $fatal(1, "%s: accepts out of order", stim_path);
    $readmemh({out_dir, "/lanes.mem"}, lane_codes, 0, IN_LANES * n_symbols - 1);
  endtask

  // ---------------------------------------------------------------------
  // DUT and its surroundings

  logic mclk;
  logic osc_clk;
  logic reset_n;
  logic sync_in;
  logic accept_in = 1'b0;
  logic [23:0] rx;
  wire  [7:0] tx;
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire  spi_miso;
  wire  sram_clk;
  wire  [19:0] sram_addr;
  wire  [35:0] sram_dq;
  wire  [3:0] sram_bw_n;
  wire  sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n;
  wire  [3:0] led;
  logic [2:0] slot_addr;

  // the synthesised netlist has its variant built in and no parameter
`ifdef NETLIST
  `DUT_MODULE dut (
`else
  `DUT_MODULE #(.VARIANT(VARIANT)) dut (
`endif
    .mclk, .sync_in, .accept_in, .rx, .tx, .osc_clk, .reset_n, .slot_addr,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .sram_clk, .sram_addr, .sram_dq, .sram_bw_n, .sram_ce_n, .sram_we_n,
    .sram_oe_n, .sram_adv_n, .led
  );

  // SRAM on the board. The model needs to know when the board drives the
  // data bus, which the RTL run reads from the controller's enable.
  logic [35:0] sram_to_fpga;
  logic        sram_drives, fpga_drives;
  int          sram_errors;

`ifndef NETLIST
  assign fpga_drives = dut.sram_dq_drive;
`else
  assign fpga_drives = 1'b0;
`endif

  sram_pipelined sram (
    .clk(sram_clk), .addr(sram_addr), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_n(sram_adv_n),
    .oe_n(sram_oe_n), .bw_n(sram_bw_n), .dq_from_fpga(sram_dq), .fpga_drives,
    .dq_to_fpga(sram_to_fpga), .sram_drives, .errors(sram_errors));

  assign sram_dq = sram_drives ? sram_to_fpga : 'z;

  // rising edges on the slot grid, the first one at time 0
  initial begin
    mclk = 1'b1;
    forever #(MCLK_PS / 2) mclk = ~mclk;
  end

  always @(posedge mclk)
    if ($time % MCLK_PS != 0) fail($sformatf("machine clock edge at %0d ps is off the slot grid", $time));

  // oscillator slightly off nominal, with a slow wander of the half period
  initial begin
    osc_clk = 1'b0;
    wait (stim_ready);
    forever begin
      #(osc_half_ps);
      osc_clk = ~osc_clk;
      #(osc_half_ps + (($time / 1_000_000) % 3) - 1);
      osc_clk = ~osc_clk;
    end
  end

  initial begin
    reset_n = 1'b0;
    wait (stim_ready);
    slot_addr = 3'(board);
    #(reset_release_ps);
    reset_n = 1'b1;
  end

  // sync is held around its rising edge, with 23 ns of setup and 2 ns of
  // hold, so exactly that edge samples it; syncs on consecutive edges make
  // one longer pulse
  initial begin
    longint edge_ps;
    sync_in = 1'b0;
    wait (stim_ready);
    for (int i = 0; i < n_syncs; i++) begin
      edge_ps = sync_edge[i] * MCLK_PS;
      if (edge_ps < MCLK_PS) $fatal(1, "sync at machine cycle %0d is too early", sync_edge[i]);
      #(edge_ps - MCLK_PS + 2000 - $time);
      sync_in = 1'b1;
      #(MCLK_PS);
      sync_in = 1'b0;
    end
  end

  // accepts are held around their edge, like sync
  initial begin
    wait (stim_ready);
    for (int i = 0; i < n_accepts; i++) begin
      #(accept_edge[i] * MCLK_PS - MCLK_PS + 2000 - $time);
      accept_in = 1'b1;
      #(MCLK_PS);
      accept_in = 1'b0;
    end
  end

  // SPI master, mode 0 at 10 MHz, idle unless the case lists accesses. miso
  // is sampled 10 ns before each rising edge and must hold until 5 ns after.
  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic [7:0] status);
    logic [71:0] frame, reply;
    logic early;
    frame = {command, address, 8'h00, data, 8'h00};
    spi_cs_n = 1'b0;
    for (int i = 71; i >= 0; i--) begin
      spi_mosi = frame[i];
      #40_000;
      early = spi_miso;
      #10_000;
      spi_sck = 1'b1;
      #5_000;
      if (spi_miso !== early)
        fail($sformatf("SPI: miso changed at rising edge %0d of the access to %04x", 72 - i, address));
      reply[i] = early;
      #45_000;
      spi_sck = 1'b0;
    end
    #50_000;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    read_data = reply[39:8];
    status = reply[7:0];
  endtask

  initial begin
    logic [31:0] value;
    logic [7:0] status;
    longint last_value [int];
    longint compared;
    wait (stim_ready);
    for (int i = 0; i < n_spi; i++) begin
      #(spi_slot[i] * 600_000 - $time);
      spi_transfer(spi_write[i] ? 8'h01 : 8'h02, 16'(spi_address[i]), 32'(spi_data[i]), value, status);
      if (status != 8'h04)
        fail($sformatf("SPI: %s of %04x ended with status %02x", spi_write[i] ? "write" : "read",
                       spi_address[i], status));
      if (!spi_write[i]) begin
        compared = longint'(value);
        if (spi_relative[i]) begin
          if (!last_value.exists(spi_address[i]))
            $fatal(1, "SPI: read %0d of %04x has no earlier read to compare with", i, spi_address[i]);
          compared = longint'(value) - last_value[spi_address[i]];
        end
        if (compared < spi_min[i] || compared > spi_max[i]) begin
          if (spi_relative[i])
            fail($sformatf("SPI: read of %04x in slot %0d rose by %0d, expected %0d to %0d", spi_address[i],
                           spi_slot[i], compared, spi_min[i], spi_max[i]));
          else
            fail($sformatf("SPI: read of %04x in slot %0d gave %08x, expected %08x to %08x", spi_address[i],
                           spi_slot[i], value, spi_min[i], spi_max[i]));
        end
        $display("%0t: SPI read %04x = %08x", $time, spi_address[i], value);
        last_value[spi_address[i]] = longint'(value);
      end
    end
  end

  int sram_writes = 0;

  // every word of each expected record, read from the SRAM model
  task automatic check_spy_records();
    for (int i = 0; i < n_spy; i++) begin
      int bad, first_bad, last_bad;
      bad = 0; first_bad = -1; last_bad = -1;
      for (int w = 0; w < spy_length[i]; w++) begin
        logic [19:0] address;
        logic [35:0] word;
        address = {12'(spy_number[i]), 8'(w)};
        word = sram.memory.exists(address) ? sram.memory[address] : 36'h0;
        if (word !== spy_word[i][w]) begin
          bad++;
          if (first_bad < 0) first_bad = w;
          last_bad = w;
          if (bad <= 5)
            fail($sformatf("spy record %0d word %0d is %09x, the model's record has %09x", spy_number[i], w,
                           word, spy_word[i][w]));
        end
      end
      if (bad == 0) $display("spy record %0d: %0d words equal the model's record", spy_number[i], spy_length[i]);
      else          fail($sformatf("spy record %0d: %0d of %0d words differ from the model's record, words %0d to %0d",
                                   spy_number[i], bad, spy_length[i], first_bad, last_bad));
    end
  endtask

  always @(posedge sram_clk)
    if (!sram_ce_n && !sram_adv_n && !sram_we_n) sram_writes++;

  // soft resets of one domain, forced on the internal request vector, which
  // the synthesised netlist no longer has
`ifndef NETLIST
  logic [6:0] soft_reset_force;
  initial begin
    wait (stim_ready);
    for (int i = 0; i < n_resets; i++) begin
      #(reset_on_ps[i] - $time);
      soft_reset_force = 7'(1 << reset_bit[i]);
      force dut.soft_reset = soft_reset_force;
      $display("%0t: soft reset bit %0d asserted", $time, reset_bit[i]);
      #(reset_off_ps[i] - $time);
      soft_reset_force = '0;
      force dut.soft_reset = soft_reset_force;
      #1;
      release dut.soft_reset;
      $display("%0t: soft reset bit %0d released", $time, reset_bit[i]);
    end
  end
`else
  initial begin
    wait (stim_ready);
    if (n_resets != 0) $fatal(1, "the netlist run cannot force domain resets");
  end
`endif

`ifdef TB_PROBES
  // where each domain's own reset ends on the slot grid
  task automatic report_release(string name);
    $display("%0t: %s ends %0d ps after the start of slot %0d", $time, name, $time % 600_000, $time / 600_000);
  endtask

  always @(negedge dut.rst_machine)  report_release("machine reset");
  always @(negedge dut.rst_core)     report_release("core reset");
  always @(negedge dut.rst_rx_left)  report_release("left receive reset");
  always @(negedge dut.rst_rx_right) report_release("right receive reset");
  always @(negedge dut.rst_tx)       report_release("transmit reset");
`endif

  // ---------------------------------------------------------------------
  // input lanes

  function automatic longint lane_delay(int lane, longint k);
    longint delay = lane_delay_ps[lane];
    real angle;
    for (int i = 0; i < n_steps; i++)
      if (step_lane[i] == lane && k >= step_bit[i]) delay = step_delay_ps[i];
    if (drift_amplitude_ps[lane] != 0) begin
      angle = 6.283185307179586 * real'(k % drift_period_bits[lane]) / real'(drift_period_bits[lane]);
      delay += longint'(real'(drift_amplitude_ps[lane]) * (1.0 - $cos(angle)) / 2.0);
    end
    return delay;
  endfunction

  function automatic logic lane_bit(int lane, longint k);
    logic [9:0] code;
    longint symbol = k / 10;
    if (symbol >= longint'(n_symbols)) return 1'b0;
    code = lane_codes[lane * n_symbols + int'(symbol)];
    return code[9 - int'(k % 10)];
  endfunction

  for (genvar l = 0; l < IN_LANES; l++) begin : in_lane
    logic line;
    assign rx[l] = line;

    initial begin
      longint t;
      line = 1'b0;
      wait (stim_ready);
      for (longint k = 0; k < 10 * longint'(n_symbols); k++) begin
        t = bit_time(k) + lane_delay(l, k);
        // a delay step backwards would reorder bits, so such bits are dropped
        if (t >= $time) begin
          #(t - $time);
          line = lane_bit(l, k);
        end
      end
      line = 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // output capture

  int     out_fd;
  longint frame_start [MAX_SLOTS][OUT_LANES];
  logic [9:0] frame_header [MAX_SLOTS][OUT_LANES];
  int     frames_written;
  longint worst_edge_ps [OUT_LANES];

  function automatic int slot_of_start(longint start_bit);
    longint symbol = start_bit / 10 - 95;
    longint guess = (symbol * 10) / 288;
    longint best = guess;
    for (longint n = guess - 2; n <= guess + 2; n++) begin
      longint distance = out_frame_bit(n) - start_bit;
      longint best_distance = out_frame_bit(best) - start_bit;
      if (n >= 0 && (distance < 0 ? -distance : distance) < (best_distance < 0 ? -best_distance : best_distance))
        best = n;
    end
    return int'(best);
  endfunction

  task automatic record_frame(int lane, longint start_bit, logic [9:0] codes [FRAME_SYMBOLS]);
    int n = slot_of_start(start_bit);
    string line;
    line = $sformatf("F %0d %0d %0d", n, lane, start_bit);
    for (int s = 0; s < FRAME_SYMBOLS; s++) line = {line, $sformatf(" %03h", codes[s])};
    $fdisplay(out_fd, "%s", line);
    frames_written++;
    if (n < 0 || n >= MAX_SLOTS) return;
    if (frame_start[n][lane] >= 0) begin
      if (n >= first_checked && n <= last_checked)
        fail($sformatf("event %0d: second frame on output lane %0d at bit %0d", n, lane, start_bit));
      return;
    end
    frame_start[n][lane] = start_bit;
    frame_header[n][lane] = codes[1];
  endtask

  for (genvar i = 0; i < OUT_LANES; i++) begin : out_lane
    initial begin
      logic [9:0] shift;
      logic [9:0] codes [FRAME_SYMBOLS];
      int  phase, count;
      longint start_bit, t;
      shift = '0;
      phase = -1;
      count = -1;
      start_bit = 0;
      wait (stim_ready);
      for (longint k = 0; bit_time(k) + HALF_BIT_PS < stop_ps; k++) begin
        t = bit_time(k) + HALF_BIT_PS;
        #(t - $time);
        shift = {shift[8:0], tx[i]};

        if (shift == K28_5_NEG || shift == K28_5_POS) begin
          if (phase != int'((k + 1) % 10)) begin
            if (phase >= 0) $display("%0t: output lane %0d comma moved to phase %0d", $time, i, (k + 1) % 10);
            $fdisplay(out_fd, "A %0d %0d", i, k + 1);
            phase = int'((k + 1) % 10);
            if (count >= 0) count = -1;
          end
        end

        if (phase >= 0 && int'((k + 1) % 10) == phase) begin
          if (count >= 0) begin
            codes[count] = shift;
            count++;
            if (count == FRAME_SYMBOLS) begin
              record_frame(i, start_bit, codes);
              count = -1;
            end
          end else if (shift == K27_7_NEG || shift == K27_7_POS) begin
            codes[0] = shift;
            count = 1;
            start_bit = k - 9;
          end
        end
      end
    end

    // output edges must stay clear of the mid-bit sample point
    always @(posedge tx[i] or negedge tx[i]) begin
      automatic longint k, offset;
      if (stim_ready && reset_n && $time > reset_release_ps + 1_000_000 && !in_reset($time)) begin
        k = ($time * 12 + 12500) / 25000;
        offset = $time - bit_time(k);
        if (offset < 0) offset = -offset;
        if (offset > worst_edge_ps[i]) worst_edge_ps[i] = offset;
      end
    end
  end

  // ---------------------------------------------------------------------
  // latency and event checks

  // a transmit reset cuts the frames that are on the wire while it is asserted
  function automatic bit cut_by_reset(int n);
    longint first = bit_time(out_frame_bit(longint'(n)));
    longint last = bit_time(out_frame_bit(longint'(n)) + 270);
    for (int i = 0; i < n_resets; i++)
      if (reset_bit[i] == 4 && first < reset_off_ps[i] + 1 && last > reset_on_ps[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit exempt(int n);
    for (int i = 0; i < n_exempt; i++)
      if (longint'(n) >= exempt_from[i] && longint'(n) <= exempt_to[i]) return 1'b1;
    return cut_by_reset(n);
  endfunction

  function automatic bit in_reset(longint t);
    for (int i = 0; i < n_resets; i++)
      if (t >= reset_on_ps[i] && t <= reset_off_ps[i] + 1) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_frames();
    logic [9:0] entry;
    logic [19:0] word_low;
    longint latency, previous_latency;
    int run, best_run, previous_n, checked;
    best_run = 0; run = 0; previous_n = -2; previous_latency = -1; checked = 0;

    for (int n = first_checked; n <= last_checked; n++) begin
      if (exempt(n)) continue;
      if (frame_start[n][0] < 0) begin
        if (expected_event[n] >= 0) fail($sformatf("event %0d: no output frame on lane 0", n));
        continue;
      end

      latency = frame_start[n][0] - in_frame_bit(longint'(n));
      if (latency != longint'(LATENCY_BITS))
        fail($sformatf("event %0d: latency %0d bits, required %0d (frame starts at bit %0d, nominal %0d)",
                       n, latency, LATENCY_BITS, frame_start[n][0], out_frame_bit(longint'(n))));

      for (int i = 1; i < OUT_LANES; i++)
        if (frame_start[n][i] != frame_start[n][0])
          fail($sformatf("event %0d: output lane %0d frame at bit %0d, lane 0 at bit %0d",
                         n, i, frame_start[n][i], frame_start[n][0]));

      if (check_event_number != 0 && expected_event[n] >= 0) begin
        word_low = '0;
        for (int i = 0; i < 4; i++) begin
          entry = decode_table[frame_header[n][i]];
          if (entry[9:8] != 2'b10)
            fail($sformatf("event %0d: header of output lane %0d is not a data code (%03h)",
                           n, i, frame_header[n][i]));
          word_low[5 * i +: 5] = entry[4:0];
        end
        if (int'(word_low[15:0]) != expected_event[n])
          fail($sformatf("event %0d: output frame carries event number %0d, expected %0d",
                         n, word_low[15:0], expected_event[n]));
      end

      checked++;
      if (n == previous_n + 1 && latency == previous_latency) run++;
      else run = 1;
      if (run > best_run) best_run = run;
      previous_n = n;
      previous_latency = latency;
    end

    if (best_run < MIN_STEADY_EVENTS)
      fail($sformatf("latency steady over %0d consecutive events, at least %0d required",
                     best_run, MIN_STEADY_EVENTS));
    $display("latency checked on %0d events, longest steady run %0d events", checked, best_run);
    for (int i = 0; i < OUT_LANES; i++)
      if (worst_edge_ps[i] > HALF_BIT_PS / 2)
        fail($sformatf("output lane %0d has an edge %0d ps from the bit boundary", i, worst_edge_ps[i]));
  endtask

  // ---------------------------------------------------------------------
  // run

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "+case=<dir> is required");
    if (!$value$plusargs("out=%s", out_dir)) $fatal(1, "+out=<dir> is required");
    stim_path = {out_dir, "/stim.txt"};
    read_stim();
    for (int n = 0; n < MAX_SLOTS; n++)
      for (int i = 0; i < OUT_LANES; i++) frame_start[n][i] = -1;
    for (int i = 0; i < OUT_LANES; i++) worst_edge_ps[i] = 0;
    errors = 0;
    frames_written = 0;
    out_fd = $fopen({out_dir, "/observed.txt"}, "w");
    if (out_fd == 0) $fatal(1, "cannot write %s/observed.txt", out_dir);
    $fdisplay(out_fd, "# generated by tests/tb/tb_top.sv for %s", case_dir);
    stim_ready = 1'b1;

    #(stop_ps - $time);
    check_frames();
    if (expected_sram_writes >= 0 && sram_writes != expected_sram_writes)
      fail($sformatf("%0d SRAM writes, expected %0d", sram_writes, expected_sram_writes));
    check_spy_records();
`ifndef NETLIST
    if (sram_errors != 0) fail($sformatf("%0d SRAM protocol errors", sram_errors));
`else
    $display("SRAM protocol not checked: the netlist has no data bus enable to read");
`endif
    $fdisplay(out_fd, "END %0d", frames_written);
    $fclose(out_fd);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("tb_top: %0d frames captured, no errors", frames_written);
    $finish;
  end

endmodule

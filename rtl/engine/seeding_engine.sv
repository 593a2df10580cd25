// Seeding engine: bins the router's hits of four events and finds the seeds of one event
// at a time. The test phase runs as a fixed pipeline behind the logical test cycles:
// pairs are enumerated 2 cycles late and the line unit schedule runs 5 cycles late. The
// ranker's pass starts once the schedule has no work left and the last seed is through the
// line units, so a quiet event finishes early, and a full one reports 18 cycles after test
// cycle 39. Event n + 1 may start its test phase 48 cycles after event n while n is still
// in the line units and the ranker.
module seeding_engine import seeder_pkg::*; #(
  parameter int    VARIANT    = 0,
  parameter int    ENGINE     = 0,
  parameter string TABLE_PATH = "rtl/tables/drift_layer",
  parameter int    RANK_STEP  = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               bin_open,
  input  logic [1:0]         bin_space,
  input  logic [5:0]         wr_valid,
  input  hit_id_t            wr_id    [6],
  input  logic [5:0]         wr_cell  [6],
  input  logic [10:0]        wr_drift [6],
  input  logic               test_start,
  input  logic [1:0]         test_space,
  output logic               result_valid,
  output logic [4:0]         result_count,
  output engine_seed_t       result_seed [16],
  output engine_counts_t     result_counts,
  input  logic               table_we,
  input  logic [2:0]         table_layer,
  input  logic [10:0]        table_addr,
  input  logic [4:0]         table_data
);

  localparam int P = circle_lanes(VARIANT);
  localparam int L = line_units(VARIANT);

  // physical cycles after test_start of the fixed steps
  localparam int LINE_DELAY   = 5;    // line schedule behind the logical cycle
  localparam int PIPE         = LINE_DELAY;
  localparam int QUEUE_DRAIN  = 8;    // last pair to its queue entry being visible
  localparam int SOLVE_DRAIN  = 6;    // last slot select to its solution count
  localparam int SEED_DRAIN   = 8;    // last slot select to the ranker's first group

  // ---------------------------------------------------------------------------
  // drift tables

  function automatic string table_file(int layer);
    case (layer)
      0: return {TABLE_PATH, "0.mem"};
      1: return {TABLE_PATH, "1.mem"};
      2: return {TABLE_PATH, "2.mem"};
      3: return {TABLE_PATH, "3.mem"};
      4: return {TABLE_PATH, "4.mem"};
      default: return {TABLE_PATH, "5.mem"};
    endcase
  endfunction

  logic [4:0] drift_d [6];

  for (genvar layer = 0; layer < 6; layer++) begin : tables
    engine_drift_table #(.FILE(table_file(layer))) drift_table (
      .clk,
      .read_addr    (wr_drift[layer]),
      .read_data    (drift_d[layer]),
      .write_enable (table_we && table_layer == 3'(layer)),
      .write_addr   (table_addr),
      .write_data   (table_data)
    );
  end

  // ---------------------------------------------------------------------------
  // binning, slot allocation in the write cycle

  logic [1:0] inner_valid   [4][48];
  logic [1:0] outer_valid   [4][48];
  logic [1:0] stereo1_valid [4][64];
  logic [1:0] stereo3_valid [4][64];
  logic [1:0] stereo5_valid [4][64];
  logic [4:0] middle_count  [4];
  logic [7:0] bin_overflow  [4];
  logic [7:0] middle_overflow [4];

  function automatic logic [1:0] cell_bits(int layer, logic [1:0] space, logic [5:0] cell_at,
                                           logic [1:0] v0 [4][48], logic [1:0] v4 [4][48],
                                           logic [1:0] v1 [4][64], logic [1:0] v3 [4][64],
                                           logic [1:0] v5 [4][64]);
    case (layer)
      0: return v0[space][cell_at];
      4: return v4[space][cell_at];
      1: return v1[space][cell_at];
      3: return v3[space][cell_at];
      default: return v5[space][cell_at];
    endcase
  endfunction

  logic [5:0] take;          // write accepted
  logic [5:0] take_slot;
  logic [5:0] full;

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      logic [1:0] bits;
      bits = bin_open ? 2'b00 : cell_bits(layer, bin_space, wr_cell[layer], inner_valid, outer_valid,
                                          stereo1_valid, stereo3_valid, stereo5_valid);
      if (layer == 2) begin
        full[layer]      = !bin_open && middle_count[bin_space] >= 5'(MIDDLE_MAX);
        take_slot[layer] = 1'b0;
      end else begin
        full[layer]      = bits[0] && bits[1];
        take_slot[layer] = bits[0];
      end
      take[layer] = wr_valid[layer] && !full[layer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < 48; c++) begin
          inner_valid[s][c] <= '0;
          outer_valid[s][c] <= '0;
        end
        for (int c = 0; c < 64; c++) begin
          stereo1_valid[s][c] <= '0;
          stereo3_valid[s][c] <= '0;
          stereo5_valid[s][c] <= '0;
        end
        middle_count[s]    <= '0;
        bin_overflow[s]    <= '0;
        middle_overflow[s] <= '0;
      end
    end else begin
      logic [3:0] dropped;
      logic [7:0] bins_before, middle_before;
      if (bin_open) begin
        for (int c = 0; c < 48; c++) begin
          inner_valid[bin_space][c] <= '0;
          outer_valid[bin_space][c] <= '0;
        end
        for (int c = 0; c < 64; c++) begin
          stereo1_valid[bin_space][c] <= '0;
          stereo3_valid[bin_space][c] <= '0;
          stereo5_valid[bin_space][c] <= '0;
        end
      end

      if (take[0]) inner_valid[bin_space][wr_cell[0]][take_slot[0]]   <= 1'b1;
      if (take[4]) outer_valid[bin_space][wr_cell[4]][take_slot[4]]   <= 1'b1;
      if (take[1]) stereo1_valid[bin_space][wr_cell[1]][take_slot[1]] <= 1'b1;
      if (take[3]) stereo3_valid[bin_space][wr_cell[3]][take_slot[3]] <= 1'b1;
      if (take[5]) stereo5_valid[bin_space][wr_cell[5]][take_slot[5]] <= 1'b1;

      dropped = 4'(wr_valid[0] && full[0]) + 4'(wr_valid[1] && full[1]) + 4'(wr_valid[3] && full[3])
              + 4'(wr_valid[4] && full[4]) + 4'(wr_valid[5] && full[5]);
      bins_before   = bin_open ? 8'd0 : bin_overflow[bin_space];
      middle_before = bin_open ? 8'd0 : middle_overflow[bin_space];
      bin_overflow[bin_space] <= (9'(bins_before) + 9'(dropped) > 9'd255) ? 8'd255 : bins_before + 8'(dropped);
      if (wr_valid[2] && full[2])
        middle_overflow[bin_space] <= (middle_before == 8'd255) ? 8'd255 : middle_before + 8'd1;
      else
        middle_overflow[bin_space] <= middle_before;
      if (bin_open)
        middle_count[bin_space] <= 5'(take[2]);
      else if (take[2])
        middle_count[bin_space] <= middle_count[bin_space] + 5'd1;
    end
  end

  // data write one cycle later, with the drift distance
  logic       store_valid [6];
  logic [8:0] store_addr  [6];
  hit_id_t    store_id    [6];
  logic [3:0] store_entry;

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 6; layer++) begin
      store_valid[layer] <= !rst && take[layer];
      store_addr[layer]  <= {bin_space, wr_cell[layer], take_slot[layer]};
      store_id[layer]    <= wr_id[layer];
    end
    store_entry <= bin_open ? 4'd0 : middle_count[bin_space][3:0];
  end

  // middle list: position and ID at allocation, drift distance one cycle later
  logic [5:0] middle_load_addr;
  logic [4:0] middle_load_rho;
  logic [5:0] middle_info_addr;
  logic [12:0] middle_info;
  logic [4:0] middle_info_d;

  engine_ram #(.WIDTH(5), .DEPTH(64), .SYNC(0)) middle_rho_ram (
    .clk, .write_enable(take[2]), .write_addr({bin_space, bin_open ? 4'd0 : middle_count[bin_space][3:0]}),
    .write_data(wr_cell[2][4:0]), .read_addr(middle_load_addr), .read_data(middle_load_rho));

  engine_ram #(.WIDTH(13), .DEPTH(64), .SYNC(0)) middle_info_ram (
    .clk, .write_enable(take[2]), .write_addr({bin_space, bin_open ? 4'd0 : middle_count[bin_space][3:0]}),
    .write_data({wr_id[2], wr_cell[2][4:0]}), .read_addr(middle_info_addr), .read_data(middle_info));

  engine_ram #(.WIDTH(5), .DEPTH(64), .SYNC(0)) middle_d_ram (
    .clk, .write_enable(store_valid[2]), .write_addr({store_addr[2][8:7], store_entry}),
    .write_data(drift_d[2]), .read_addr(middle_info_addr), .read_data(middle_info_d));

  // ---------------------------------------------------------------------------
  // test sequencing

  logic [PIPE:0] phase;       // phase[k]: physical cycle k of the newest test phase
  logic [1:0]    test_bins;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else
      phase <= {phase[PIPE-1:0], test_start};
    if (test_start)
      test_bins <= test_space;
  end

  // bins of the event under test, shared by all readers; no writes reach them during the test
  logic [1:0] test_inner [48];
  logic [1:0] test_outer [48];
  logic [1:0] test_stereo1 [64];
  logic [1:0] test_stereo3 [64];
  logic [1:0] test_stereo5 [64];

  // The line units read layers 1 and 5 until one cycle after the next event's test_start,
  // so their bin space follows the test space one cycle late.
  logic [1:0] line_bins;

  always_ff @(posedge clk)
    if (phase[1])
      line_bins <= test_bins;

  assign test_inner   = inner_valid[test_bins];
  assign test_outer   = outer_valid[test_bins];
  assign test_stereo1 = stereo1_valid[line_bins];
  assign test_stereo3 = stereo3_valid[test_bins];
  assign test_stereo5 = stereo5_valid[line_bins];

  // ---------------------------------------------------------------------------
  // pairs

  logic [P-1:0]      pair_valid;
  logic [5:0]        pair_inner_cell [P];
  logic              pair_inner_slot [P];
  logic [5:0]        pair_outer_cell [P];
  logic              pair_outer_slot [P];
  logic signed [5:0] pair_a [P];
  logic signed [5:0] pair_b [P];
  logic [3:0]        pair_middle;
  logic [4:0]        pair_rho;
  logic [5:0]        pair_cycle;
  logic [11:0]       pair_overflow;
  logic              pairs_done;

  engine_pairs #(.VARIANT(VARIANT)) pairs (
    .clk, .rst,
    .start          (phase[0]),
    .space          (test_bins),
    .middle_count   (middle_count[test_bins]),
    .middle_addr    (middle_load_addr),
    .middle_rho     (middle_load_rho),
    .inner_valid    (test_inner),
    .outer_valid    (test_outer),
    .pair_valid, .pair_inner_cell, .pair_inner_slot, .pair_outer_cell, .pair_outer_slot,
    .pair_a, .pair_b, .pair_middle, .pair_rho, .pair_cycle, .pair_overflow, .pairs_done
  );

  // middle hit of the tested pairs, shared by the lanes
  hit_id_t    lane_middle_id;
  logic [4:0] lane_middle_d;

  assign middle_info_addr = {test_bins, pair_middle};

  always_ff @(posedge clk) begin
    lane_middle_id <= middle_info[12:5];
    lane_middle_d  <= middle_info_d;
  end

  // ---------------------------------------------------------------------------
  // circle lanes

  logic               found [P];
  logic               pre_valid [P];
  logic               pre_two [P];
  logic [2:0]         pre_signs [P][2];
  logic signed [9:0]  pre_r [P][2];
  logic signed [11:0] pre_k [P][2];
  hit_id_t            pre_inner_id [P], pre_outer_id [P], pre_middle_id [P];
  logic signed [6:0]  pre_low [P];
  logic [7:0]         pre_low_frac [P][2];
  logic signed [7:0]  pre_base1 [P][2], pre_base3 [P][2];
  logic [5:0]         pre_frac1 [P][2], pre_frac3 [P][2];
  logic [35:0]        pre_mask [P];
  logic [5:0]         pre_cycles [P];
  logic [5:0]         pre_cycle [P];

  for (genvar lane = 0; lane < P; lane++) begin : lanes
    logic [8:0]  inner_addr, outer_addr;
    logic [12:0] inner_word, outer_word;

    engine_ram #(.WIDTH(13), .DEPTH(512), .SYNC(1)) inner_ram (
      .clk, .write_enable(store_valid[0]), .write_addr(store_addr[0]),
      .write_data({store_id[0], drift_d[0]}), .read_addr(inner_addr), .read_data(inner_word));

    engine_ram #(.WIDTH(13), .DEPTH(512), .SYNC(1)) outer_ram (
      .clk, .write_enable(store_valid[4]), .write_addr(store_addr[4]),
      .write_data({store_id[4], drift_d[4]}), .read_addr(outer_addr), .read_data(outer_word));

    engine_circle #(.VARIANT(VARIANT)) circle (
      .clk, .rst,
      .space           (test_bins),
      .pair_valid      (pair_valid[lane]),
      .pair_inner_cell (pair_inner_cell[lane]),
      .pair_inner_slot (pair_inner_slot[lane]),
      .pair_outer_cell (pair_outer_cell[lane]),
      .pair_outer_slot (pair_outer_slot[lane]),
      .pair_a          (pair_a[lane]),
      .pair_b          (pair_b[lane]),
      .pair_rho        (pair_rho),
      .pair_cycle      (pair_cycle),
      .inner_addr, .outer_addr,
      .inner_id        (inner_word[12:5]),
      .inner_d         (inner_word[4:0]),
      .outer_id        (outer_word[12:5]),
      .outer_d         (outer_word[4:0]),
      .middle_d        (lane_middle_d),
      .middle_id       (lane_middle_id),
      .stereo_valid    (test_stereo3),
      .found           (found[lane]),
      .cand_valid      (pre_valid[lane]),
      .cand_two        (pre_two[lane]),
      .cand_signs      (pre_signs[lane]),
      .cand_r          (pre_r[lane]),
      .cand_k          (pre_k[lane]),
      .cand_inner_id   (pre_inner_id[lane]),
      .cand_outer_id   (pre_outer_id[lane]),
      .cand_middle_id  (pre_middle_id[lane]),
      .cand_low        (pre_low[lane]),
      .cand_low_frac   (pre_low_frac[lane]),
      .cand_base1      (pre_base1[lane]),
      .cand_frac1      (pre_frac1[lane]),
      .cand_base3      (pre_base3[lane]),
      .cand_frac3      (pre_frac3[lane]),
      .cand_mask       (pre_mask[lane]),
      .cand_cycles     (pre_cycles[lane]),
      .cand_cycle      (pre_cycle[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // candidate queue, entries in lane order, at most QUEUE_MAX per event

  logic [6:0] queue_entered;      // candidates offered, held at QUEUE_MAX once full
  logic [7:0] queue_overflow;
  logic [6:0] entry_next [P];
  logic [6:0] entered_next;
  logic [7:0] overflow_next;
  logic [6:0] entry_d1 [P], entry_d2 [P], entry_d3 [P];

  always_comb begin
    logic [3:0] ahead, total;
    logic [7:0] offered;
    total = '0;
    for (int lane = 0; lane < P; lane++)
      total = total + 4'(found[lane]);
    for (int lane = 0; lane < P; lane++) begin
      ahead = '0;
      for (int other = 0; other < lane; other++)
        ahead = ahead + 4'(found[other]);
      entry_next[lane] = queue_entered + 7'(ahead);
    end
    offered       = 8'(queue_entered) + 8'(total);
    entered_next  = (offered > 8'(QUEUE_MAX)) ? 7'(QUEUE_MAX) : 7'(offered);
    overflow_next = (offered > 8'(QUEUE_MAX))
                  ? ((9'(queue_overflow) + 9'(offered) - 9'(entered_next) > 9'd255) ? 8'd255
                     : queue_overflow + 8'(offered - 8'(entered_next)))
                  : queue_overflow;
  end

  always_ff @(posedge clk) begin
    if (rst || phase[0]) begin
      queue_entered  <= '0;
      queue_overflow <= '0;
    end else begin
      queue_entered  <= entered_next;
      queue_overflow <= overflow_next;
    end
    entry_d1 <= entry_next;
    entry_d2 <= entry_d1;
    entry_d3 <= entry_d2;
  end

  typedef struct packed {
    logic              two;
    logic signed [6:0] low;
    logic [1:0][7:0]   low_frac;
    logic [1:0][7:0]   base1;
    logic [1:0][5:0]   frac1;
    logic [1:0][7:0]   base3;
    logic [1:0][5:0]   frac3;
    logic [35:0]       mask;
    logic [1:0][9:0]   r;
    logic [1:0][2:0]   signs;
    hit_id_t           inner, middle, outer;
  } queue_entry_t;

  // Banked by entry mod P, so a cycle's candidates fill distinct banks and each bank needs
  // one write port. The schedule can start any entries in one cycle, so every line unit
  // reads its own copy of the banks.
  localparam int BANK_BITS = $clog2(P);
  localparam int ROWS      = QUEUE_MAX / P;
  localparam int ROW_BITS  = $clog2(ROWS);

  queue_entry_t lane_entry [P];
  logic [P-1:0] lane_write;
  queue_entry_t bank_in [P];
  logic [P-1:0] bank_write;
  logic [ROW_BITS-1:0] bank_write_row [P];
  logic [5:0]   bank_write_cycles [P];

  always_comb begin
    for (int lane = 0; lane < P; lane++) begin
      lane_write[lane] = pre_valid[lane] && entry_d3[lane] < 7'(QUEUE_MAX);
      lane_entry[lane] = '{two: pre_two[lane], low: pre_low[lane],
                           low_frac: {pre_low_frac[lane][1], pre_low_frac[lane][0]},
                           base1: {pre_base1[lane][1], pre_base1[lane][0]},
                           frac1: {pre_frac1[lane][1], pre_frac1[lane][0]},
                           base3: {pre_base3[lane][1], pre_base3[lane][0]},
                           frac3: {pre_frac3[lane][1], pre_frac3[lane][0]},
                           mask: pre_mask[lane],
                           r: {pre_r[lane][1], pre_r[lane][0]},
                           signs: {pre_signs[lane][1], pre_signs[lane][0]},
                           inner: pre_inner_id[lane], middle: pre_middle_id[lane],
                           outer: pre_outer_id[lane]};
    end
    for (int b = 0; b < P; b++) begin
      bank_write[b]        = 1'b0;
      bank_in[b]           = '0;
      bank_write_row[b]    = '0;
      bank_write_cycles[b] = '0;
      for (int lane = 0; lane < P; lane++)
        if (lane_write[lane] && entry_d3[lane][BANK_BITS-1:0] == BANK_BITS'(b)) begin
          bank_write[b]        = 1'b1;
          bank_in[b]           = bank_in[b] | lane_entry[lane];
          bank_write_row[b]    = bank_write_row[b] | entry_d3[lane][5:BANK_BITS];
          bank_write_cycles[b] = bank_write_cycles[b] | pre_cycles[lane];
        end
    end
  end

  // line unit cycles of every entry, for the schedule's fit test
  logic [5:0] entry_cycles [QUEUE_MAX];

  always_ff @(posedge clk)
    for (int q = 0; q < QUEUE_MAX; q++)
      if (bank_write[q % P] && bank_write_row[q % P] == ROW_BITS'(q / P))
        entry_cycles[q] <= bank_write_cycles[q % P];

  logic [6:0]   queue_written;
  logic [1:0]   queue_bins;

  // testbench probe of the queue writes
  logic               probe_write [P];
  logic [5:0]         probe_index [P];
  logic [5:0]         probe_cycle [P];
  hit_id_t            probe_ids [P][3];
  logic               probe_two [P];
  logic [2:0]         probe_signs [P][2];
  logic signed [9:0]  probe_r [P][2];
  logic signed [11:0] probe_k [P][2];

  always_ff @(posedge clk) begin
    logic [6:0] written;
    if (phase[0])
      queue_bins <= test_bins;
    written = (rst || phase[0]) ? 7'd0 : queue_written;
    for (int lane = 0; lane < P; lane++)
      written = written + 7'(lane_write[lane]);
    for (int lane = 0; lane < P; lane++) begin
      probe_write[lane] <= 1'b0;
      if (lane_write[lane]) begin
        probe_write[lane] <= 1'b1;
        probe_index[lane] <= entry_d3[lane][5:0];
        probe_cycle[lane] <= pre_cycle[lane] + 6'(CIRCLE_DELAY);
        probe_ids[lane]   <= '{pre_middle_id[lane], pre_inner_id[lane], pre_outer_id[lane]};
        probe_two[lane]   <= pre_two[lane];
        probe_signs[lane] <= pre_signs[lane];
        probe_r[lane]     <= pre_r[lane];
        probe_k[lane]     <= pre_k[lane];
      end
    end
    queue_written <= written;
  end

  // ---------------------------------------------------------------------------
  // line unit schedule, logical cycle T in physical cycle T + LINE_DELAY

  // A free unit starts the first waiting entry that can finish by cycle 39 and drops the ones
  // ahead of it. An entry that cannot finish now never can later, so every drop is final and
  // the drops need no count of their own.
  logic        scheduling;
  logic [5:0]  sched_cycle;
  logic [5:0]  busy [L];
  logic        unit_start [L];
  logic [5:0]  unit_entry [L];
  logic [6:0]  head;
  logic [6:0]  head_next;
  logic [6:0]  started;
  logic [6:0]  started_next;

  always_comb begin
    logic [QUEUE_MAX-1:0] open;
    logic                 exhausted;
    for (int q = 0; q < QUEUE_MAX; q++)
      open[q] = 7'(q) >= head && 7'(q) < queue_written
                && 7'(sched_cycle) + 7'(entry_cycles[q]) <= 7'(T_TEST);
    exhausted    = 1'b0;
    head_next    = head;
    started_next = started;
    for (int u = 0; u < L; u++) begin
      logic found_entry;
      unit_start[u] = 1'b0;
      unit_entry[u] = '0;
      found_entry   = 1'b0;
      if (busy[u] == 6'd0 && scheduling && !exhausted) begin
        for (int q = QUEUE_MAX - 1; q >= 0; q--)
          if (open[q]) begin
            found_entry   = 1'b1;
            unit_entry[u] = 6'(q);
          end
        if (found_entry) begin
          unit_start[u] = 1'b1;
          head_next     = 7'(unit_entry[u]) + 7'd1;
          started_next  = started_next + 7'd1;
          for (int q = 0; q < QUEUE_MAX; q++)
            if (7'(q) <= 7'(unit_entry[u]))
              open[q] = 1'b0;
        end else begin
          exhausted = 1'b1;
          head_next = queue_written;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scheduling <= 1'b0;
      head       <= '0;
      started    <= '0;
      for (int u = 0; u < L; u++)
        busy[u] <= '0;
    end else if (phase[LINE_DELAY - 1]) begin
      scheduling  <= 1'b1;
      sched_cycle <= '0;
      head        <= '0;
      started     <= '0;
      for (int u = 0; u < L; u++)
        busy[u] <= '0;
    end else if (scheduling) begin
      sched_cycle <= sched_cycle + 6'd1;
      if (sched_cycle == 6'(T_TEST - 1))
        scheduling <= 1'b0;
      head    <= head_next;
      started <= started_next;
      for (int u = 0; u < L; u++)
        if (unit_start[u])
          busy[u] <= entry_cycles[unit_entry[u]] - 6'd1;
        else if (busy[u] != 6'd0)
          busy[u] <= busy[u] - 6'd1;
    end
  end

  // end of line work: no candidate can arrive or start, and no unit is busy
  logic [QUEUE_DRAIN-1:0] arrivals_pipe;
  logic                   line_open;
  logic                   line_done;

  // tested on the registered state, a cycle after the last start could have happened, to
  // keep it off the schedule's own path
  logic units_idle;

  always_comb begin
    units_idle = 1'b1;
    for (int u = 0; u < L; u++)
      if (busy[u] != 6'd0)
        units_idle = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || phase[0])
      arrivals_pipe <= '0;
    else
      arrivals_pipe <= {arrivals_pipe[QUEUE_DRAIN-2:0], pairs_done};
    if (rst) begin
      line_open <= 1'b0;
      line_done <= 1'b0;
    end else begin
      line_done <= 1'b0;
      if (phase[LINE_DELAY - 1])
        line_open <= 1'b1;
      else if (line_open && scheduling && (sched_cycle == 6'(T_TEST - 1)
                                           || (arrivals_pipe[QUEUE_DRAIN-1] && units_idle
                                               && head == queue_written))) begin
        line_open <= 1'b0;
        line_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // line units

  logic [L-1:0] seed_valid;
  logic [5:0]   seed_index [L];
  logic [3:0]   seed_bucket [L];
  hit_id_t      seed_ids [L][6];
  logic [21:0]  seed_fields [L];
  logic [7:0]   unit_cut [L];

  for (genvar u = 0; u < L; u++) begin : units
    queue_entry_t entry;
    queue_entry_t bank_out [P];
    logic [8:0]   layer3_addr, id1_addr, id5_addr;
    logic [12:0]  layer3_word;
    hit_id_t      id1_data, id5_data;
    logic [5:0]   layer1_row [2][4], layer5_row [2][4];
    logic [4:0]   layer1_d [2][4][2], layer5_d [2][4][2];
    hit_id_t      start_ids [3];
    logic [7:0]   start_low_frac [2];
    logic signed [7:0] start_base1 [2], start_base3 [2];
    logic [5:0]   start_frac1 [2], start_frac3 [2];
    logic signed [9:0] start_r [2];
    logic [2:0]   start_signs [2];

    for (genvar b = 0; b < P; b++) begin : banks
      engine_ram #(.WIDTH($bits(queue_entry_t)), .DEPTH(ROWS), .SYNC(0)) queue_bank (
        .clk, .write_enable(bank_write[b]), .write_addr(bank_write_row[b]), .write_data(bank_in[b]),
        .read_addr(unit_entry[u][5:BANK_BITS]), .read_data(bank_out[b]));
    end

    assign entry = bank_out[unit_entry[u][BANK_BITS-1:0]];
    assign start_ids[0] = entry.inner;
    assign start_ids[1] = entry.middle;
    assign start_ids[2] = entry.outer;
    for (genvar c = 0; c < 2; c++) begin : combinations
      assign start_low_frac[c] = entry.low_frac[c];
      assign start_base1[c]    = entry.base1[c];
      assign start_frac1[c]    = entry.frac1[c];
      assign start_base3[c]    = entry.base3[c];
      assign start_frac3[c]    = entry.frac3[c];
      assign start_r[c]        = entry.r[c];
      assign start_signs[c]    = entry.signs[c];
    end

    engine_ram #(.WIDTH(13), .DEPTH(512), .SYNC(1)) layer3_ram (
      .clk, .write_enable(store_valid[3]), .write_addr(store_addr[3]),
      .write_data({store_id[3], drift_d[3]}), .read_addr(layer3_addr), .read_data(layer3_word));

    engine_ram #(.WIDTH(8), .DEPTH(512), .SYNC(1)) id1_ram (
      .clk, .write_enable(store_valid[1]), .write_addr(store_addr[1]),
      .write_data(store_id[1]), .read_addr(id1_addr), .read_data(id1_data));

    engine_ram #(.WIDTH(8), .DEPTH(512), .SYNC(1)) id5_ram (
      .clk, .write_enable(store_valid[5]), .write_addr(store_addr[5]),
      .write_data(store_id[5]), .read_addr(id5_addr), .read_data(id5_data));

    // layer 1 and 5 drift distances by cell mod 4 and slot, one copy per combination
    for (genvar c = 0; c < 2; c++) begin : reads
      for (genvar bank = 0; bank < 4; bank++) begin : banks
        for (genvar slot = 0; slot < 2; slot++) begin : slots
          engine_ram #(.WIDTH(5), .DEPTH(64), .SYNC(0)) layer1_bank (
            .clk,
            .write_enable (store_valid[1] && store_addr[1][2:1] == 2'(bank) && store_addr[1][0] == 1'(slot)),
            .write_addr   ({store_addr[1][8:7], store_addr[1][6:3]}),
            .write_data   (drift_d[1]),
            .read_addr    (layer1_row[c][bank]),
            .read_data    (layer1_d[c][bank][slot]));
          engine_ram #(.WIDTH(5), .DEPTH(64), .SYNC(0)) layer5_bank (
            .clk,
            .write_enable (store_valid[5] && store_addr[5][2:1] == 2'(bank) && store_addr[5][0] == 1'(slot)),
            .write_addr   ({store_addr[5][8:7], store_addr[5][6:3]}),
            .write_data   (drift_d[5]),
            .read_addr    (layer5_row[c][bank]),
            .read_data    (layer5_d[c][bank][slot]));
        end
      end
    end

    engine_line #(.VARIANT(VARIANT)) line (
      .clk, .rst,
      .start          (unit_start[u]),
      .start_space    (queue_bins),
      .start_index    (unit_entry[u]),
      .start_two      (entry.two),
      .start_low      (entry.low),
      .start_low_frac,
      .start_base1,
      .start_frac1,
      .start_base3,
      .start_frac3,
      .start_mask     (entry.mask),
      .start_r,
      .start_signs,
      .start_ids,
      .layer3_addr,
      .layer3_id      (layer3_word[12:5]),
      .layer3_d       (layer3_word[4:0]),
      .layer1_row, .layer1_d, .layer5_row, .layer5_d,
      .layer1_valid   (test_stereo1),
      .layer5_valid   (test_stereo5),
      .id1_addr, .id1_data, .id5_addr, .id5_data,
      .seed_valid     (seed_valid[u]),
      .seed_index     (seed_index[u]),
      .seed_bucket    (seed_bucket[u]),
      .seed_ids       (seed_ids[u]),
      .seed_fields    (seed_fields[u]),
      .solution_overflow (unit_cut[u])
    );
  end

  // ---------------------------------------------------------------------------
  // ranker

  logic                  rank_done;
  logic                  rank_load;
  logic [SEED_DRAIN-1:0] done_pipe;
  logic [4:0]          rank_count;
  engine_seed_t        rank_seed [RANK_MAX];
  logic [7:0]          rank_overflow;

  engine_rank #(.VARIANT(VARIANT), .ENGINE(ENGINE), .STEP(RANK_STEP)) rank (
    .clk, .rst,
    .seed_valid, .seed_index, .seed_bucket, .seed_ids, .seed_fields,
    .go             (done_pipe[SEED_DRAIN-1]),
    .load           (rank_load),
    .done           (rank_done),
    .accepted_count (rank_count),
    .accepted_seed  (rank_seed),
    .rank_overflow
  );

  // ---------------------------------------------------------------------------
  // event counts, taken when the line work is done

  logic [7:0]            solution_sum;
  engine_counts_t        event_counts;

  always_ff @(posedge clk) begin
    logic [9:0] add;
    if (rst)
      done_pipe <= '0;
    else
      done_pipe <= {done_pipe[SEED_DRAIN-2:0], line_done};

    add = '0;
    for (int u = 0; u < L; u++)
      add = add + 10'(unit_cut[u]);
    if (rst || done_pipe[SOLVE_DRAIN-1])
      solution_sum <= '0;
    else
      solution_sum <= (10'(solution_sum) + add > 10'd255) ? 8'd255 : solution_sum + 8'(add);

    if (done_pipe[SOLVE_DRAIN-1])
      event_counts.linesol_overflow <= solution_sum;
    if (line_done) begin
      event_counts.rank_overflow   <= '0;
      event_counts.pair_overflow   <= pair_overflow;
      event_counts.bin_overflow    <= bin_overflow[test_bins];
      event_counts.middle_overflow <= middle_overflow[test_bins];
      event_counts.queue_overflow  <= queue_overflow;
      event_counts.line_overflow   <= 8'(queue_written - started);
    end
  end

  // counts wait with the seeds in the ranker, because the next event may take its own first
  engine_counts_t ranked_counts;

  always_ff @(posedge clk) begin
    if (done_pipe[SEED_DRAIN-1])
      ranked_counts <= event_counts;
    if (rst)
      result_counts <= '0;
    else if (rank_load) begin
      result_counts <= ranked_counts;
      result_counts.rank_overflow <= rank_overflow;
    end
  end

  assign result_valid = rank_done;
  assign result_count = rank_count;
  assign result_seed  = rank_seed;

endmodule

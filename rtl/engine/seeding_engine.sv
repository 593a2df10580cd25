// Seeding engine: bins the router's hits of four events and finds the seeds of one event
// at a time. The bin layers keep every hit in a slot store and as bits of 16 u bins. The
// step stage pairs inner and outer solutions around each middle solution and tests them
// exactly, the line stage looks for a stereo coincidence of each candidate, and the seed
// store keeps the seeds in queue order for the merger. The line stage of event n may
// still run when event n + 1 starts its steps.
module seeding_engine import seeder_pkg::*; #(
  parameter int    VARIANT    = 0,
  parameter int    ENGINE     = 0,
  parameter string TABLE_PATH = "rtl/tables/drift_layer"
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           bin_open,
  input  logic [1:0]     bin_space,
  input  logic [5:0]     wr_valid,
  input  hit_id_t        wr_id    [6],
  input  logic [5:0]     wr_cell  [6],
  input  logic [10:0]    wr_drift [6],
  input  logic           test_start,
  input  logic [1:0]     test_space,
  output logic           result_valid,
  output logic [6:0]     result_count,
  output logic           result_half,
  output logic [3:0]     result_bucket [STORE_MAX],
  output logic [6:0]     result_rank [STORE_MAX],
  output logic [6:0]     result_bucket_count [BUCKETS],
  output logic           result_next,
  output logic [6:0]     result_next_bucket_count [BUCKETS],
  output engine_counts_t result_counts,
  input  logic [6:0]     seed_addr [2],
  output engine_seed_t   seed_data [2],
  input  logic           table_we,
  input  logic [2:0]     table_layer,
  input  logic [10:0]    table_addr,
  input  logic [4:0]     table_data
);

  localparam int P = step_lanes(VARIANT);
  localparam int L = line_units(VARIANT);

  // ---------------------------------------------------------------------------
  // drift tables, one cycle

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

  // writes and bin openings in step with the drift distances
  logic       open_d;
  logic [1:0] space_d;
  logic [5:0] valid_d;
  hit_id_t    id_d   [6];
  logic [5:0] cell_d [6];

  always_ff @(posedge clk) begin
    open_d  <= !rst && bin_open;
    space_d <= bin_space;
    valid_d <= rst ? '0 : wr_valid;
    id_d    <= wr_id;
    cell_d  <= wr_cell;
  end

  // ---------------------------------------------------------------------------
  // spaces of the running stages

  logic [1:0] step_space, line_space;
  logic       line_start;

  if (STEP_EXTRA == 0) begin : no_delay
    assign line_start = test_start;
  end else begin : delay
    logic [STEP_EXTRA-1:0] start_delay;
    always_ff @(posedge clk)
      start_delay <= rst ? '0 : (start_delay << 1) | STEP_EXTRA'(test_start);
    assign line_start = start_delay[STEP_EXTRA-1];
  end

  // A stage may read its space in its start cycle, so the new space passes straight through
  // in that cycle.
  logic [1:0] step_space_held, line_space_held;

  assign step_space = test_start ? test_space : step_space_held;
  assign line_space = line_start ? step_space : line_space_held;

  always_ff @(posedge clk) begin
    step_space_held <= step_space;
    line_space_held <= line_space;
  end

  // ---------------------------------------------------------------------------
  // bin layers

  logic [383:0] inner_bins, outer_bins;
  logic         inner_pending, outer_pending;
  logic [5:0]   inner_pending_cell, outer_pending_cell;
  logic [7:0]   inner_pending_bins, outer_pending_bins;
  logic [255:0] occupied1, occupied3, occupied5;
  logic [4:0]   dropped;

  logic [5:0]   inner_cell [P], outer_cell [P];
  hit_id_t      inner_id [P][2], outer_id [P][2];
  logic [4:0]   inner_d  [P][2], outer_d  [P][2];

  logic [5:0]   slot_cell1 [L], slot_cell3 [L], slot_cell5 [L];
  hit_id_t      slot_id1 [L][2], slot_id3 [L][2], slot_id5 [L][2];
  logic [4:0]   slot_d1  [L][2], slot_d3  [L][2], slot_d5  [L][2];

  engine_bitline_layer #(.CELLS(AXIAL_CELLS), .SPLIT_SLOTS(1), .UNITS(P)) inner_layer (
    .clk, .rst, .bin_open(open_d), .bin_space(space_d),
    .wr_valid(valid_d[0]), .wr_cell(cell_d[0]), .wr_id(id_d[0]), .wr_d(drift_d[0]),
    .test_space(step_space), .occupied(inner_bins),
    .pending(inner_pending), .pending_cell(inner_pending_cell), .pending_bins(inner_pending_bins),
    .slot_cell(inner_cell), .slot_id(inner_id), .slot_d(inner_d), .dropped(dropped[0]));

  engine_bitline_layer #(.CELLS(AXIAL_CELLS), .SPLIT_SLOTS(1), .UNITS(P)) outer_layer (
    .clk, .rst, .bin_open(open_d), .bin_space(space_d),
    .wr_valid(valid_d[4]), .wr_cell(cell_d[4]), .wr_id(id_d[4]), .wr_d(drift_d[4]),
    .test_space(step_space), .occupied(outer_bins),
    .pending(outer_pending), .pending_cell(outer_pending_cell), .pending_bins(outer_pending_bins),
    .slot_cell(outer_cell), .slot_id(outer_id), .slot_d(outer_d), .dropped(dropped[4]));

  engine_bitline_layer #(.CELLS(STEREO_CELLS), .SPLIT_SLOTS(0), .UNITS(L)) stereo1_layer (
    .clk, .rst, .bin_open(open_d), .bin_space(space_d),
    .wr_valid(valid_d[1]), .wr_cell(cell_d[1]), .wr_id(id_d[1]), .wr_d(drift_d[1]),
    .test_space(line_space), .occupied(occupied1),
    .slot_cell(slot_cell1), .slot_id(slot_id1), .slot_d(slot_d1), .dropped(dropped[1]));

  engine_bitline_layer #(.CELLS(STEREO_CELLS), .SPLIT_SLOTS(0), .UNITS(L)) stereo3_layer (
    .clk, .rst, .bin_open(open_d), .bin_space(space_d),
    .wr_valid(valid_d[3]), .wr_cell(cell_d[3]), .wr_id(id_d[3]), .wr_d(drift_d[3]),
    .test_space(line_space), .occupied(occupied3),
    .slot_cell(slot_cell3), .slot_id(slot_id3), .slot_d(slot_d3), .dropped(dropped[3]));

  engine_bitline_layer #(.CELLS(STEREO_CELLS), .SPLIT_SLOTS(0), .UNITS(L)) stereo5_layer (
    .clk, .rst, .bin_open(open_d), .bin_space(space_d),
    .wr_valid(valid_d[5]), .wr_cell(cell_d[5]), .wr_id(id_d[5]), .wr_d(drift_d[5]),
    .test_space(line_space), .occupied(occupied5),
    .slot_cell(slot_cell5), .slot_id(slot_id5), .slot_d(slot_d5), .dropped(dropped[2]));

  // Bin overflows per space. A layer reports a drop in its write stage, one cycle behind
  // its inputs, so the count follows an opening delayed by the same cycle.
  logic       open_dd;
  logic [1:0] space_dd, count_space;
  logic [7:0] bin_overflow [4];
  logic [2:0] drops;

  always_comb begin
    drops = '0;
    for (int layer = 0; layer < 5; layer++)
      drops = drops + 3'(dropped[layer]);
  end

  always_ff @(posedge clk) begin
    open_dd  <= !rst && open_d;
    space_dd <= space_d;
    if (rst) begin
      count_space <= '0;
      for (int s = 0; s < 4; s++)
        bin_overflow[s] <= '0;
    end else if (open_dd) begin
      count_space <= space_dd;
      bin_overflow[space_dd] <= 8'(drops);
    end else if (drops != 0) begin
      bin_overflow[count_space] <= (9'(bin_overflow[count_space]) + 9'(drops) > 9'd255)
                                   ? 8'd255 : bin_overflow[count_space] + 8'(drops);
    end
  end

  // ---------------------------------------------------------------------------
  // middle list, in the cycle of the router write; the drift distance follows a cycle later

  logic [4:0] middle_count    [4];
  logic [7:0] middle_overflow [4];
  logic       middle_take, middle_full;
  logic [3:0] middle_entry, middle_entry_d;
  logic       middle_write;

  assign middle_full  = !bin_open && middle_count[bin_space] >= 5'(MIDDLE_MAX);
  assign middle_take  = wr_valid[2] && !middle_full;
  assign middle_entry = bin_open ? 4'd0 : middle_count[bin_space][3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        middle_count[s]    <= '0;
        middle_overflow[s] <= '0;
      end
    end else begin
      logic [7:0] overflow_before;
      overflow_before = bin_open ? 8'd0 : middle_overflow[bin_space];
      if (bin_open)
        middle_count[bin_space] <= 5'(middle_take);
      else if (middle_take)
        middle_count[bin_space] <= middle_count[bin_space] + 5'd1;
      if (wr_valid[2] && middle_full)
        middle_overflow[bin_space] <= (overflow_before == 8'd255) ? 8'd255 : overflow_before + 8'd1;
      else
        middle_overflow[bin_space] <= overflow_before;
    end
    middle_write   <= !rst && middle_take;
    middle_entry_d <= middle_entry;
  end

  // rho of the first middle hit binned, which step 0 takes at the test start
  logic [4:0] first_rho;

  always_ff @(posedge clk)
    if (middle_write && middle_entry_d == 4'd0)
      first_rho <= cell_d[2][4:0];

  logic [3:0]  middle_addr;
  logic [17:0] middle_word;

  engine_ram #(.WIDTH(18), .DEPTH(64), .SYNC(0)) middle_ram (
    .clk, .write_enable(middle_write), .write_addr({space_d, middle_entry_d}),
    .write_data({id_d[2], cell_d[2][4:0], drift_d[2]}),
    .read_addr({step_space, middle_addr}), .read_data(middle_word));

  // ---------------------------------------------------------------------------
  // step stage

  logic [P-1:0]    cand_valid;
  step_candidate_t cand [P];
  logic [7:0]      steps_unfinished;
  logic            steps_done;

  engine_steps #(.VARIANT(VARIANT)) steps (
    .clk, .rst,
    .start        (test_start),
    .middle_count (middle_count[test_space]),
    .middle_addr,
    .middle_id    (middle_word[17:10]),
    .middle_rho   (middle_word[9:5]),
    .middle_d     (middle_word[4:0]),
    .first_rho,
    .inner_bins, .outer_bins,
    .inner_pending, .inner_pending_cell, .inner_pending_bins,
    .outer_pending, .outer_pending_cell, .outer_pending_bins,
    .inner_cell, .outer_cell, .inner_id, .outer_id, .inner_d, .outer_d,
    .cand_valid, .cand,
    .unfinished   (steps_unfinished),
    .done         (steps_done));

  // ---------------------------------------------------------------------------
  // line stage

  logic [L-1:0] seed_valid;
  engine_seed_t seed [L];
  logic [7:0]   queue_overflow, line_overflow;
  logic         lines_done;

  engine_lines #(.VARIANT(VARIANT), .ENGINE(ENGINE)) lines (
    .clk, .rst,
    .start (line_start),
    .cand_valid, .cand,
    .occupied1, .occupied3, .occupied5,
    .slot_cell1, .slot_cell3, .slot_cell5,
    .slot_id1, .slot_id3, .slot_id5,
    .slot_d1, .slot_d3, .slot_d5,
    .seed_valid, .seed,
    .queue_overflow, .line_overflow,
    .done  (lines_done));

  // ---------------------------------------------------------------------------
  // counts of the event, gathered as its stages finish

  // The line stage's done can come in the cycle of the next event's line start, in which
  // line_space already names the next space, so the counts are read from the held space.
  logic [7:0] unfinished_held;
  logic [7:0] held_counts [5];

  always_ff @(posedge clk) begin
    if (steps_done)
      unfinished_held <= steps_unfinished;
    if (lines_done)
      held_counts <= '{bin_overflow[line_space_held], middle_overflow[line_space_held], unfinished_held,
                       queue_overflow, line_overflow};
  end

  // ---------------------------------------------------------------------------
  // seed store

  logic [7:0] store_overflow;
  logic       store_valid;

  engine_seed_store #(.VARIANT(VARIANT)) store (
    .clk, .rst,
    .open          (line_start),
    .seed_valid, .seed,
    .close         (lines_done),
    .result_valid  (store_valid),
    .result_count, .result_half, .result_bucket, .result_rank, .result_bucket_count,
    .result_next, .result_next_bucket_count,
    .result_overflow (store_overflow),
    .seed_addr, .seed_data);

  assign result_valid  = store_valid;
  assign result_counts = '{bin_overflow: held_counts[0], middle_overflow: held_counts[1],
                           pair_overflow: held_counts[2], queue_overflow: held_counts[3],
                           line_overflow: held_counts[4], store_overflow: store_overflow};

endmodule

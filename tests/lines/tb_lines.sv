// Line stage with its three stereo bit arrays, ports flattened for the C++ testbench
module tb_lines import seeder_pkg::*; #(
  parameter  int VARIANT = 0,
  parameter  int ENGINE  = 0,
  localparam int P  = step_lanes(VARIANT),
  localparam int L  = line_units(VARIANT),
  localparam int CW = $bits(step_candidate_t),
  localparam int SW = $bits(engine_seed_t)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          bin_open,
  input  logic [1:0]    bin_space,
  input  logic [2:0]    wr_valid,
  input  logic [17:0]   wr_cell,
  input  logic [23:0]   wr_id,
  input  logic [14:0]   wr_d,
  input  logic [1:0]    test_space,
  input  logic          start,
  input  logic [P-1:0]  cand_valid,
  input  logic [P*CW-1:0] cand_flat,
  output logic [L-1:0]  seed_valid,
  output logic [L*SW-1:0] seed_flat,
  output logic [7:0]    queue_overflow,
  output logic [7:0]    line_overflow,
  output logic          done,
  output logic [3:0]    latency
);

  assign latency = 4'(LINE_LATENCY);

  // the engine holds the space under test in a register, so its path into the arrays is timed
  logic [1:0] test_space_held;

  always_ff @(posedge clk)
    test_space_held <= test_space;

  logic [255:0]    occupied [3];
  logic [5:0]      slot_cell [3][L];
  hit_id_t         slot_id [3][L][2];
  logic [4:0]      slot_d [3][L][2];
  step_candidate_t cand [P];
  engine_seed_t    seed [L];

  for (genvar lane = 0; lane < P; lane++) begin : lanes
    assign cand[lane] = cand_flat[CW*lane +: CW];
  end

  for (genvar unit = 0; unit < L; unit++) begin : units
    assign seed_flat[SW*unit +: SW] = seed[unit];
  end

  for (genvar layer = 0; layer < 3; layer++) begin : layers
    engine_bitline_layer #(.UNITS(L)) array (
      .clk, .rst, .bin_open, .bin_space,
      .wr_valid (wr_valid[layer]), .wr_cell (wr_cell[6*layer +: 6]), .wr_id (wr_id[8*layer +: 8]),
      .wr_d (wr_d[5*layer +: 5]),
      .test_space (test_space_held), .occupied (occupied[layer]),
      .slot_cell (slot_cell[layer]), .slot_id (slot_id[layer]), .slot_d (slot_d[layer]));
  end

  engine_lines #(.VARIANT(VARIANT), .ENGINE(ENGINE)) lines (
    .clk, .rst, .start, .cand_valid, .cand,
    .occupied1 (occupied[0]), .occupied3 (occupied[1]), .occupied5 (occupied[2]),
    .slot_cell1 (slot_cell[0]), .slot_cell3 (slot_cell[1]), .slot_cell5 (slot_cell[2]),
    .slot_id1 (slot_id[0]), .slot_id3 (slot_id[1]), .slot_id5 (slot_id[2]),
    .slot_d1 (slot_d[0]), .slot_d3 (slot_d[1]), .slot_d5 (slot_d[2]),
    .seed_valid, .seed, .queue_overflow, .line_overflow, .done);

endmodule

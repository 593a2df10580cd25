// Compact line unit with its three bit arrays, ports flattened for the C++ testbench
module tb_bitline import seeder_pkg::*; #(
  parameter int VARIANT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         bin_open,
  input  logic [1:0]   bin_space,
  input  logic [2:0]   wr_valid,
  input  logic [17:0]  wr_cell,
  input  logic [23:0]  wr_id,
  input  logic [14:0]  wr_d,
  input  logic [1:0]   test_space,
  output logic         cand_ready,
  input  logic         cand_valid,
  input  logic [5:0]   cand_index,
  input  logic         cand_two,
  input  logic [4:0]   cand_rho,
  input  logic [4:0]   cand_d,
  input  logic [5:0]   cand_signs,
  input  logic [19:0]  cand_r,
  input  logic [23:0]  cand_k,
  output logic         result_valid,
  output logic [5:0]   result_index,
  output logic         result_found,
  output logic         result_combination,
  output logic [2:0]   result_signs,
  output logic [23:0]  result_ids,
  output logic [9:0]   result_w2,
  output logic [6:0]   result_e23,
  output logic [12:0]  result_m,
  output logic [11:0]  result_score,
  output logic [10:0]  result_cost,
  output logic [3:0]   result_bucket
);

  // the engine holds the space under test in a register, so its path into the arrays is timed
  logic [1:0]         test_space_held;

  always_ff @(posedge clk)
    test_space_held <= test_space;

  logic [255:0]       occupied [3];
  logic [5:0]         slot_cell [3];
  hit_id_t            slot_id [3][2];
  logic [4:0]         slot_d [3][2];
  logic [2:0]         signs [2];
  logic signed [9:0]  r [2];
  logic signed [11:0] k [2];
  hit_id_t            ids [3];

  always_comb
    for (int c = 0; c < 2; c++) begin
      signs[c] = cand_signs[3*c +: 3];
      r[c]     = cand_r[10*c +: 10];
      k[c]     = cand_k[12*c +: 12];
    end

  for (genvar layer = 0; layer < 3; layer++) begin : layers
    logic [5:0] read_cell [1];
    hit_id_t    id [1][2];
    logic [4:0] d [1][2];

    assign read_cell[0] = slot_cell[layer];
    assign slot_id[layer] = id[0];
    assign slot_d[layer]  = d[0];
    assign result_ids[8*layer +: 8] = ids[layer];

    engine_bitline_layer #(.UNITS(1)) array (
      .clk, .rst, .bin_open, .bin_space,
      .wr_valid (wr_valid[layer]), .wr_cell (wr_cell[6*layer +: 6]), .wr_id (wr_id[8*layer +: 8]),
      .wr_d (wr_d[5*layer +: 5]),
      .test_space (test_space_held), .occupied (occupied[layer]),
      .slot_cell (read_cell), .slot_id (id), .slot_d (d)
    );
  end

  engine_bitline #(.VARIANT(VARIANT)) unit (
    .clk, .rst,
    .cand_ready, .cand_valid, .cand_index, .cand_two, .cand_rho, .cand_d,
    .cand_signs (signs), .cand_r (r), .cand_k (k),
    .occupied, .slot_cell, .slot_id, .slot_d,
    .result_valid, .result_index, .result_found, .result_combination, .result_signs,
    .result_ids (ids), .result_w2 (result_w2), .result_e23 (result_e23), .result_m (result_m),
    .result_score, .result_cost,
    .result_bucket
  );

endmodule

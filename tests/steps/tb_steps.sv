// Step stage with its lane ports flattened for the C++ testbench
module tb_steps import seeder_pkg::*; #(
  parameter int VARIANT = 0,
  localparam int P = step_lanes(VARIANT)
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           start,
  input  logic [4:0]     middle_count,
  output logic [3:0]     middle_addr,
  input  logic [7:0]     middle_id,
  input  logic [4:0]     middle_rho,
  input  logic [4:0]     middle_d,
  input  logic [383:0]   inner_bins,
  input  logic [383:0]   outer_bins,
  output logic [6*P-1:0] inner_cells,
  output logic [6*P-1:0] outer_cells,
  input  logic [16*P-1:0] inner_ids,
  input  logic [16*P-1:0] outer_ids,
  input  logic [10*P-1:0] inner_ds,
  input  logic [10*P-1:0] outer_ds,
  output logic [P-1:0]   cand_valid,
  output logic [64*P-1:0] cands,
  output logic [7:0]     unfinished,
  output logic           done,
  output logic [3:0]     step_extra
);

  logic [5:0]      inner_cell [P], outer_cell [P];
  hit_id_t         inner_id [P][2], outer_id [P][2];
  logic [4:0]      inner_d [P][2], outer_d [P][2];
  step_candidate_t cand [P];

  // the bench gives the bins of an event whole, with no write in flight
  logic       inner_pending, outer_pending;
  logic [5:0] inner_pending_cell, outer_pending_cell;
  logic [7:0] inner_pending_bins, outer_pending_bins;
  logic [4:0] first_rho;

  assign {inner_pending, inner_pending_cell, inner_pending_bins} = '0;
  assign {outer_pending, outer_pending_cell, outer_pending_bins} = '0;
  assign first_rho = '0;

  assign step_extra = 4'(STEP_EXTRA);

  for (genvar lane = 0; lane < P; lane++) begin : lanes
    assign inner_cells[6*lane +: 6] = inner_cell[lane];
    assign outer_cells[6*lane +: 6] = outer_cell[lane];
    assign cands[64*lane +: 64]     = 64'(cand[lane]);
    for (genvar slot = 0; slot < 2; slot++) begin : slots
      assign inner_id[lane][slot] = inner_ids[16*lane + 8*slot +: 8];
      assign outer_id[lane][slot] = outer_ids[16*lane + 8*slot +: 8];
      assign inner_d[lane][slot]  = inner_ds[10*lane + 5*slot +: 5];
      assign outer_d[lane][slot]  = outer_ds[10*lane + 5*slot +: 5];
    end
  end

  engine_steps #(.VARIANT(VARIANT)) steps (.*);

endmodule

// Testbench wrapper of one engine: flat ports and the queue and line unit probes
module tb_engine import seeder_pkg::*; #(
  parameter int    VARIANT    = 0,
  parameter int    ENGINE     = 0,
  parameter string TABLE_PATH = "rtl/tables/drift_layer",
  parameter int    RANK_STEP  = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         bin_open,
  input  logic [1:0]   bin_space,
  input  logic [5:0]   wr_valid,
  input  logic [7:0]   wr_id    [6],
  input  logic [5:0]   wr_cell  [6],
  input  logic [10:0]  wr_drift [6],
  input  logic         test_start,
  input  logic [1:0]   test_space,
  output logic         result_valid,
  output logic [4:0]   result_count,
  output logic [99:0]  result_seed [16],
  output logic [59:0]  result_counts,
  input  logic         table_we,
  input  logic [2:0]   table_layer,
  input  logic [10:0]  table_addr,
  input  logic [4:0]   table_data,

  output logic [7:0]   cand_write,
  output logic [95:0]  cand_record [8],
  output logic [3:0]   seed_write,
  output logic [79:0]  seed_record [4]
);

  localparam int P = circle_lanes(VARIANT);
  localparam int L = line_units(VARIANT);

  engine_seed_t   seeds [16];
  engine_counts_t counts;

  seeding_engine #(.VARIANT(VARIANT), .ENGINE(ENGINE), .TABLE_PATH(TABLE_PATH), .RANK_STEP(RANK_STEP)) dut (
    .clk, .rst, .bin_open, .bin_space, .wr_valid, .wr_id, .wr_cell, .wr_drift,
    .test_start, .test_space, .result_valid, .result_count,
    .result_seed (seeds), .result_counts (counts),
    .table_we, .table_layer, .table_addr, .table_data
  );

  always_comb begin
    for (int n = 0; n < 16; n++)
      result_seed[n] = seeds[n];
    result_counts = counts;
    cand_write = '0;
    seed_write = '0;
    for (int lane = 0; lane < 8; lane++)
      cand_record[lane] = '0;
    for (int u = 0; u < 4; u++)
      seed_record[u] = '0;
    for (int lane = 0; lane < P; lane++) begin
      cand_write[lane]  = dut.probe_write[lane];
      cand_record[lane] = {9'b0, dut.probe_index[lane], dut.probe_cycle[lane], dut.probe_ids[lane][0],
                           dut.probe_ids[lane][1], dut.probe_ids[lane][2], dut.probe_two[lane],
                           dut.probe_signs[lane][0], dut.probe_r[lane][0], dut.probe_k[lane][0],
                           dut.probe_signs[lane][1], dut.probe_r[lane][1], dut.probe_k[lane][1]};
    end
    for (int u = 0; u < L; u++) begin
      seed_write[u]  = dut.seed_valid[u];
      seed_record[u] = {dut.seed_index[u], dut.seed_bucket[u], dut.seed_fields[u], dut.seed_ids[u][0],
                        dut.seed_ids[u][1], dut.seed_ids[u][2], dut.seed_ids[u][3], dut.seed_ids[u][4],
                        dut.seed_ids[u][5]};
    end
  end

endmodule

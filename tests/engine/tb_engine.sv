// Engine testbench wrapper: flat ports for the C++ driver
module tb_engine import seeder_pkg::*; #(
  parameter int    VARIANT    = 0,
  parameter int    ENGINE     = 0,
  parameter string TABLE_PATH = "rtl/tables/drift_layer"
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
  output logic [6:0]   result_count,
  output logic         result_half,
  output logic [3:0]   result_bucket [STORE_MAX],
  output logic [47:0]  result_counts,
  input  logic [6:0]   seed_addr [2],
  output logic [99:0]  seed_data [2],
  output logic [1:0]   cfg_variant,
  output logic [1:0]   cfg_engine
);

  hit_id_t        id [6];
  engine_counts_t counts;
  engine_seed_t   data [2];

  always_comb
    for (int layer = 0; layer < 6; layer++)
      id[layer] = wr_id[layer];

  seeding_engine #(.VARIANT(VARIANT), .ENGINE(ENGINE), .TABLE_PATH(TABLE_PATH)) dut (
    .clk, .rst, .bin_open, .bin_space, .wr_valid, .wr_id (id), .wr_cell, .wr_drift,
    .test_start, .test_space, .result_valid, .result_count, .result_half, .result_bucket,
    .result_counts (counts), .seed_addr, .seed_data (data),
    .table_we (1'b0), .table_layer (3'd0), .table_addr (11'd0), .table_data (5'd0)
  );

  assign result_counts = counts;
  assign seed_data[0]  = data[0];
  assign seed_data[1]  = data[1];
  assign cfg_variant   = 2'(VARIANT);
  assign cfg_engine    = 2'(ENGINE);

`ifndef ENGINE_STANDIN
  // A slot store read that meets a write on one address returns undefined data, so no such
  // read may come while the test of its space runs, from test_start to the result. The
  // inner and outer reads of the test_start cycle are left out, because a write of the last
  // router window cycle lands in that cycle by design, and a step lane uses the word read in
  // a cycle only when it is valid and testing then, which is asserted never to hold in the
  // test_start cycle. The stand-in engine has no bin layers.
  logic [1:0] under_test [$];
  int         since_start;

  always_ff @(posedge clk) begin
    logic       collision [6];
    logic [1:0] space [6];
    collision = '{|dut.inner_layer.collision, |dut.stereo1_layer.collision, 1'b0,
                  |dut.stereo3_layer.collision, |dut.outer_layer.collision, |dut.stereo5_layer.collision};
    space     = '{dut.inner_layer.test_space, dut.stereo1_layer.test_space, 2'd0,
                  dut.stereo3_layer.test_space, dut.outer_layer.test_space, dut.stereo5_layer.test_space};
    if (rst) begin
      under_test.delete();
    end else begin
      for (int layer = 0; layer < 6; layer++) begin
        logic tested;
        tested = test_start && space[layer] == test_space && layer != 0 && layer != 4;
        foreach (under_test[k])
          tested |= space[layer] == under_test[k];
        if (collision[layer] && tested)
          $error("tb_engine: a slot read of layer %0d meets a write in space %0d under test, %s", layer, space[layer],
                 test_start ? "in the cycle of test_start" : $sformatf("%0d cycles after test_start", since_start));
      end
      if (test_start)
        foreach (dut.steps.cur_valid[lane])
          if (dut.steps.cur_valid[lane] && dut.steps.testing)
            $error("tb_engine: step lane %0d uses its slot read in the cycle of test_start", lane);
      since_start <= test_start ? 1 : since_start + 1;
      if (test_start)
        under_test.push_back(test_space);
      if (result_valid && under_test.size() != 0)
        void'(under_test.pop_front());
    end
  end
`endif

endmodule

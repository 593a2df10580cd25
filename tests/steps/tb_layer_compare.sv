// Stereo bin layer against its earlier copy: random writes, opens and reads, every output
// compared in every cycle
module tb_layer_compare import seeder_pkg::*;;
  localparam int CYCLES = 200000;

  logic       clk = 1'b0, rst = 1'b1;
  logic       bin_open, wr_valid;
  logic [1:0] bin_space, test_space;
  logic [5:0] wr_cell;
  hit_id_t    wr_id;
  logic [4:0] wr_d;
  logic [5:0] slot_cell [2];

  logic [255:0] occupied_now, occupied_before;
  hit_id_t      id_now [2][2], id_before [2][2];
  logic [4:0]   d_now [2][2], d_before [2][2];
  logic         dropped;
  int           drops = 0, reads = 0;

  engine_bitline_layer #(.UNITS(2)) current (
    .clk, .rst, .bin_open, .bin_space, .wr_valid, .wr_cell, .wr_id, .wr_d, .dropped,
    .test_space, .occupied (occupied_now), .slot_cell, .slot_id (id_now), .slot_d (d_now));

  engine_bitline_layer_before #(.UNITS(2)) earlier (
    .clk, .rst, .bin_open, .bin_space, .wr_valid, .wr_cell, .wr_id, .wr_d,
    .test_space, .occupied (occupied_before), .slot_cell, .slot_id (id_before), .slot_d (d_before));

  always #5 clk = !clk;

  // a few cells take most writes, so that cells fill and writes are dropped
  initial begin
    int errors = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      rst          = cycle < 3;
      bin_open     = $urandom_range(0, 40) == 0;
      bin_space    = 2'($urandom);
      wr_valid     = $urandom_range(0, 3) != 0;
      wr_cell      = $urandom_range(0, 1) ? 6'($urandom_range(0, 5)) : 6'($urandom);
      wr_id        = 8'($urandom);
      wr_d         = $urandom_range(0, 2) == 0 ? 5'(16 * $urandom_range(0, 1)) : 5'($urandom);
      test_space   = 2'($urandom);
      slot_cell[0] = 6'($urandom);
      slot_cell[1] = $urandom_range(0, 1) ? 6'($urandom_range(0, 5)) : 6'($urandom);
      @(posedge clk);
      #1;
      drops += int'(dropped);
      reads += int'(occupied_now != '0);
      if (cycle > 3 && (occupied_now !== occupied_before || id_now !== id_before || d_now !== d_before)) begin
        if (errors == 0)
          $display("FAIL layer compare: outputs differ in cycle %0d", cycle);
        errors++;
      end
    end
    if (errors == 0 && (drops == 0 || reads < CYCLES / 2))
      $display("FAIL layer compare: the stimulus dropped %0d writes and read %0d filled arrays", drops, reads);
    else if (errors == 0)
      $display("PASS layer compare: %0d cycles, %0d writes dropped, stereo outputs equal", CYCLES, drops);
    else
      $display("FAIL layer compare: %0d cycles differ", errors);
    $finish;
  end

endmodule

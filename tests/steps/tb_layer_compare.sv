// Stereo bin layer against its earlier copy, and the axial layer against the stereo one
module tb_layer_compare import seeder_pkg::*;;
  localparam int CYCLES = 200000;

  logic       clk = 1'b0, rst = 1'b1;
  logic       bin_open, wr_valid, axial_valid;
  logic [1:0] bin_space, test_space;
  logic [5:0] wr_cell;
  hit_id_t    wr_id;
  logic [4:0] wr_d;
  logic [5:0] slot_cell [2];

  logic [255:0] occupied_now, occupied_before;
  logic [383:0] occupied_axial;
  hit_id_t      id_now [2][2], id_before [2][2], id_axial [2][2];
  logic [4:0]   d_now [2][2], d_before [2][2], d_axial [2][2];
  logic         dropped, dropped_axial;

  engine_bitline_layer #(.UNITS(2)) current (
    .clk, .rst, .bin_open, .bin_space, .wr_valid, .wr_cell, .wr_id, .wr_d, .dropped,
    .test_space, .occupied (occupied_now), .slot_cell, .slot_id (id_now), .slot_d (d_now));

  engine_bitline_layer_before #(.UNITS(2)) earlier (
    .clk, .rst, .bin_open, .bin_space, .wr_valid, .wr_cell, .wr_id, .wr_d,
    .test_space, .occupied (occupied_before), .slot_cell, .slot_id (id_before), .slot_d (d_before));

  // the axial layer takes the writes to its 48 cells
  assign axial_valid = wr_valid && wr_cell < 6'd48;

  engine_bitline_layer #(.CELLS(48), .SPLIT_SLOTS(1), .READERS(2)) axial (
    .clk, .rst, .bin_open, .bin_space, .wr_valid (axial_valid), .wr_cell, .wr_id, .wr_d,
    .dropped (dropped_axial), .test_space, .occupied (occupied_axial), .slot_cell,
    .slot_id (id_axial), .slot_d (d_axial));

  always #5 clk = !clk;

  function automatic logic [3:0] bins_of(logic [4:0] d);
    logic [3:0] solutions = '0;
    solutions[d >= 5'd16 ? 3 : 2] = 1'b1;
    if (d != 5'd0)
      solutions[d <= 5'd16 ? 1 : 0] = 1'b1;
    return solutions;
  endfunction

  // A few cells take most writes, so that cells fill and writes are dropped. Every 64
  // cycles the writes pause, and the axial slot bits are checked against the slot store.
  initial begin
    int errors = 0, axial_errors = 0, drops = 0, reads = 0, slot_checks = 0;
    bit planted = $test$plusargs("open_write");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic quiet;
      quiet = cycle % 64 >= 56;
      @(negedge clk);
      rst          = cycle < 3;
      bin_open     = !quiet && $urandom_range(0, 40) == 0;
      bin_space    = 2'($urandom);
      // the router never writes in an opening cycle, and +open_write plants one such write
      wr_valid     = !quiet && $urandom_range(0, 3) != 0 && !bin_open;
      if (planted && cycle == 1000)
        {bin_open, wr_valid} = 2'b11;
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
      if (cycle > 3) begin
        logic mismatch;
        mismatch = dropped_axial !== (dropped && wr_cell < 6'd48);
        for (int number = 0; number < 48; number++)
          mismatch |= (occupied_axial[8*number +: 4] | occupied_axial[8*number + 4 +: 4]) !== occupied_now[4*number +: 4];
        for (int reader = 0; reader < 2; reader++)
          if (slot_cell[reader] < 6'd48) begin
            mismatch |= id_axial[reader] !== id_now[reader] || d_axial[reader] !== d_now[reader];
            if (quiet && cycle % 64 > 59)
              for (int slot = 0; slot < 2; slot++)
                if (occupied_axial[8*slot_cell[reader] + 4*slot +: 4] != '0) begin
                  mismatch |= occupied_axial[8*slot_cell[reader] + 4*slot +: 4] !== bins_of(d_axial[reader][slot]);
                  slot_checks++;
                end
          end
        if (mismatch && axial_errors == 0)
          $display("FAIL layer compare: the axial layer differs in cycle %0d", cycle);
        axial_errors += int'(mismatch);
      end
    end
    if (errors == 0 && axial_errors == 0 && (drops == 0 || reads < CYCLES / 2 || slot_checks < 1000))
      $display("FAIL layer compare: the stimulus dropped %0d writes, read %0d filled arrays, checked %0d slots",
               drops, reads, slot_checks);
    else if (errors == 0 && axial_errors == 0)
      $display("PASS layer compare: %0d cycles, %0d writes dropped, %0d axial slots checked, outputs equal",
               CYCLES, drops, slot_checks);
    else
      $display("FAIL layer compare: %0d cycles differ, %0d in the axial layer", errors, axial_errors);
    $finish;
  end

endmodule

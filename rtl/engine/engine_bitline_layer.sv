// Bit array of 16 u bins and slot store of one stereo layer, for the compact line units
module engine_bitline_layer import seeder_pkg::*; #(
  parameter int UNITS = 1
) (
  input  logic          clk,
  input  logic          rst,

  // writes go to the space opened last, with the drift distance already looked up
  input  logic          bin_open,
  input  logic [1:0]    bin_space,
  input  logic          wr_valid,
  input  logic [5:0]    wr_cell,
  input  hit_id_t       wr_id,
  input  logic [4:0]    wr_d,

  // bins of the space under test, four to a cell
  input  logic [1:0]    test_space,
  output logic [255:0]  occupied,

  // both slots of a cell of the space under test, one cycle after the address
  input  logic [5:0]    slot_cell [UNITS],
  output hit_id_t       slot_id   [UNITS][2],
  output logic [4:0]    slot_d    [UNITS][2]
);

  // slot allocation in the write space
  logic [1:0]               write_space;
  logic [STEREO_CELLS-1:0]  used0, used1;
  logic [1:0]               space;
  logic                     taken, full, take;

  assign space = bin_open ? bin_space : write_space;
  assign taken = !bin_open && used0[wr_cell];
  assign full  = !bin_open && used1[wr_cell];
  assign take  = wr_valid && !full;

  always_ff @(posedge clk) begin
    if (bin_open)
      write_space <= bin_space;
    if (rst || bin_open) begin
      used0 <= '0;
      used1 <= '0;
    end
    if (!rst && take) begin
      used0[wr_cell] <= 1'b1;
      used1[wr_cell] <= taken;
    end
  end

  // bins of the new hit: plus side in 2 or 3, minus side in 0, 1 or 2 (d = 0)
  logic [3:0] new_bins;

  always_comb begin
    new_bins = '0;
    new_bins[wr_d[4] ? 3 : 2] = 1'b1;
    if (wr_d == 5'd0)
      new_bins[2] = 1'b1;
    else if (wr_d <= 5'd16)
      new_bins[1] = 1'b1;
    else
      new_bins[0] = 1'b1;
  end

  // Bins of the write space, sixteen cells to a LUT RAM and addressed by the cell's low
  // bits. A cell's entry is stale until its first hit, so it is read through used0.
  logic [3:0] nibbles [STEREO_CELLS];
  logic [3:0] nibble;

  always_ff @(posedge clk)
    if (take)
      nibbles[wr_cell] <= nibble;

  assign nibble = new_bins | (taken ? nibbles[wr_cell] : 4'b0);

  // Bins of all four spaces, one LUT RAM per cell with the space as its address, so that
  // every cell clears its entry in the bin_open cycle and the read needs no multiplexer.
  (* ram_style = "distributed" *) logic [4*STEREO_CELLS-1:0] spaces [4];

  always_ff @(posedge clk)
    for (int cell_number = 0; cell_number < STEREO_CELLS; cell_number++)
      if (bin_open || (take && wr_cell == 6'(cell_number)))
        spaces[space][4*cell_number +: 4] <= (take && wr_cell == 6'(cell_number)) ? nibble : 4'b0;

  assign occupied = spaces[test_space];

  // slot store, slot 0 in the low half; one block RAM per reading unit
  for (genvar unit = 0; unit < UNITS; unit++) begin : stores
    (* ram_style = "block" *) logic [35:0] slots [4*STEREO_CELLS];
    logic [35:0] slot_word;

    always_ff @(posedge clk) begin
      if (take && !taken)
        slots[{space, wr_cell}][17:0] <= 18'({wr_id, wr_d});
      if (take && taken)
        slots[{space, wr_cell}][35:18] <= 18'({wr_id, wr_d});
      slot_word <= slots[{test_space, slot_cell[unit]}];
    end

    assign slot_id[unit][0] = slot_word[12:5];
    assign slot_d[unit][0]  = slot_word[4:0];
    assign slot_id[unit][1] = slot_word[30:23];
    assign slot_d[unit][1]  = slot_word[22:18];
  end

endmodule

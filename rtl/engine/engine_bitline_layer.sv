// Bit array of 16 u bins and slot store of one binned layer, axial (one bit per bin and
// slot) or stereo (one bit per bin, the OR of the slots)
module engine_bitline_layer import seeder_pkg::*; #(
  parameter int CELLS       = STEREO_CELLS,
  parameter int SPLIT_SLOTS = 0,
  // UNITS is the read port count under its prototype name, READERS under the engine's
  parameter int UNITS       = 1,
  parameter int READERS     = UNITS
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
  output logic          dropped,

  // bins of the space under test: bit 8*cell + 4*slot + q when split, else 4*cell + q
  input  logic [1:0]    test_space,
  output logic [(SPLIT_SLOTS != 0 ? 8 : 4)*CELLS-1:0] occupied,

  // both slots of a cell of the space under test, one cycle after the address
  input  logic [5:0]    slot_cell [READERS],
  output hit_id_t       slot_id   [READERS][2],
  output logic [4:0]    slot_d    [READERS][2]
);

  localparam int BITS = SPLIT_SLOTS != 0 ? 8 : 4;

  // Slot allocation a cycle ahead of the write. The cell's slot bits are looked up as the
  // write arrives, with a bypass for a write to the same cell still in the write stage, so
  // that the write stage itself starts from registered taken and full bits.
  logic             open, valid, taken, full, take;
  logic [1:0]       open_space, write_space, space;
  logic [5:0]       write_cell;
  logic [CELLS-1:0] select, used0, used1;
  hit_id_t          id;
  logic [4:0]       d;

  assign take    = valid && !full;
  assign dropped = valid && full;
  assign space   = open ? open_space : write_space;

  always_ff @(posedge clk) begin
    logic same;
    same = take && write_cell == wr_cell;
    taken      <= !bin_open && (same || (!open && used0[wr_cell]));
    full       <= !bin_open && ((same && taken) || (!open && used1[wr_cell]));
    open       <= !rst && bin_open;
    open_space <= bin_space;
    valid      <= !rst && wr_valid;
    write_cell <= wr_cell;
    select     <= CELLS'(1) << wr_cell;
    id         <= wr_id;
    d          <= wr_d;
  end

  always_ff @(posedge clk) begin
    if (open)
      write_space <= open_space;
    if (rst) begin
      used0 <= '0;
      used1 <= '0;
    end else begin
      used0 <= (open ? '0 : used0) | (take ? select : '0);
      used1 <= (open ? '0 : used1) | (take && taken ? select : '0);
    end
  end

  // bins of the new hit: plus side in 2 or 3, minus side in 0, 1 or 2 (d = 0)
  logic [3:0] new_bins;

  always_comb begin
    new_bins = '0;
    new_bins[d[4] ? 3 : 2] = 1'b1;
    if (d == 5'd0)
      new_bins[2] = 1'b1;
    else if (d <= 5'd16)
      new_bins[1] = 1'b1;
    else
      new_bins[0] = 1'b1;
  end

  // Bins of the first hit of each cell of the write space, sixteen cells to a LUT RAM.
  // A cell's entry is stale until its first hit, so it is read through taken.
  logic [3:0]      nibbles [CELLS];
  logic [BITS-1:0] entry;

  always_ff @(posedge clk)
    if (take && (SPLIT_SLOTS == 0 || !taken))
      nibbles[write_cell] <= SPLIT_SLOTS != 0 ? new_bins : entry[3:0];

  if (SPLIT_SLOTS != 0) begin : split
    assign entry = taken ? {new_bins, nibbles[write_cell]} : {4'b0, new_bins};
  end else begin : merged
    assign entry = new_bins | (taken ? nibbles[write_cell] : 4'b0);
  end

  // Bins of all four spaces, one LUT RAM per cell with the space as its address, so that
  // every cell clears its entry in the bin_open cycle and the read needs no multiplexer.
  (* ram_style = "distributed" *) logic [BITS*CELLS-1:0] spaces [4];

  always_ff @(posedge clk)
    for (int cell_number = 0; cell_number < CELLS; cell_number++)
      if (open || (take && select[cell_number]))
        spaces[space][BITS*cell_number +: BITS] <= (take && select[cell_number]) ? entry : '0;

  assign occupied = spaces[test_space];

  // slot store, slot 0 in the low half; one block RAM per reader
  for (genvar reader = 0; reader < READERS; reader++) begin : stores
    (* ram_style = "block" *) logic [35:0] slots [256];
    logic [35:0] slot_word;

    always_ff @(posedge clk) begin
      if (take && !taken)
        slots[{space, write_cell}][17:0] <= 18'({id, d});
      if (take && taken)
        slots[{space, write_cell}][35:18] <= 18'({id, d});
      slot_word <= slots[{test_space, slot_cell[reader]}];
    end

    assign slot_id[reader][0] = slot_word[12:5];
    assign slot_d[reader][0]  = slot_word[4:0];
    assign slot_id[reader][1] = slot_word[30:23];
    assign slot_d[reader][1]  = slot_word[22:18];
  end

endmodule

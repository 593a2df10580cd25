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

  // a write into the space under test, which occupied shows from the next cycle on
  output logic          pending,
  output logic [5:0]    pending_cell,
  output logic [(SPLIT_SLOTS != 0 ? 8 : 4)-1:0] pending_bins,

  // both slots of a cell of the space under test, one cycle after the address
  input  logic [5:0]    slot_cell [READERS],
  output hit_id_t       slot_id   [READERS][2],
  output logic [4:0]    slot_d    [READERS][2]
);

  localparam int BITS = SPLIT_SLOTS != 0 ? 8 : 4;

  // The router never writes in the cycle that opens a space, because its queues are closed
  // in that cycle. The arrays rely on it: every cell shares one write word, which is zero
  // while a space is opened.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && bin_open && wr_valid)
      $error("engine_bitline_layer: write to cell %0d in the cycle that opens space %0d", wr_cell, bin_space);
`endif

  // Slot allocation a cycle ahead of the write. The cell's slot bits are looked up as the
  // write arrives, with a bypass for a write to the same cell still in the write stage, so
  // that the write stage itself starts from registered taken and full bits.
  logic             open, valid, taken, full, take;
  logic [1:0]       open_space, write_space, space;
  logic [5:0]       write_cell;
  logic [CELLS-1:0] enable, used0;
  logic             second [CELLS];
  hit_id_t          id;
  logic [4:0]       d;

  assign take    = valid && !full;
  assign dropped = valid && full;
  assign space   = open ? open_space : write_space;

  // A cell's write enable is registered from the address alone, so it is set for every
  // cell in the opening cycle and for the addressed cell with every write, taken or dropped.
  always_ff @(posedge clk) begin
    logic       same;
    logic [7:0] group, member;
    same       = take && write_cell == wr_cell;
    taken      <= !bin_open && (same || (!open && used0[wr_cell]));
    full       <= !bin_open && ((same && taken) || (!open && used0[wr_cell] && second[wr_cell]));
    group      = 8'd1 << wr_cell[5:3];
    member     = (!rst && wr_valid) ? 8'd1 << wr_cell[2:0] : 8'd0;
    for (int number = 0; number < CELLS; number++)
      enable[number] <= (!rst && bin_open) || (group[number / 8] && member[number % 8]);
    open       <= !rst && bin_open;
    open_space <= bin_space;
    valid      <= !rst && wr_valid;
    write_cell <= wr_cell;
    id         <= wr_id;
    d          <= wr_d;
  end

  // A cell's first slot is marked in a flip-flop that the opening clears. Whether its
  // second slot is taken is kept in LUT RAM, which every first hit overwrites, so a stale
  // entry is never read through used0.
  always_ff @(posedge clk) begin
    if (open)
      write_space <= open_space;
    for (int number = 0; number < CELLS; number++)
      if (rst || open)
        used0[number] <= 1'b0;
      else if (enable[number])
        used0[number] <= 1'b1;
  end

  always_ff @(posedge clk)
    if (take)
      second[write_cell] <= taken;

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
  logic [BITS-1:0] entry, word;

  always_ff @(posedge clk)
    if (take && (SPLIT_SLOTS == 0 || !taken))
      nibbles[write_cell] <= SPLIT_SLOTS != 0 ? new_bins : entry[3:0];

  if (SPLIT_SLOTS != 0) begin : split
    assign entry        = taken ? {new_bins, nibbles[write_cell]} : {4'b0, new_bins};
    assign pending_bins = taken ? {new_bins, 4'b0} : {4'b0, new_bins};
  end else begin : merged
    assign entry        = new_bins | (taken ? nibbles[write_cell] : 4'b0);
    assign pending_bins = new_bins;
  end

  assign pending      = take && space == test_space;
  assign pending_cell = write_cell;

  assign word = open ? '0 : entry;

  // Bins of all four spaces, one LUT RAM per cell with the space as its address, so that
  // every cell clears its entry in the bin_open cycle and the read needs no multiplexer.
  // A dropped write goes to the upper half of the address range, which is never read.
  (* ram_style = "distributed" *) logic [BITS*CELLS-1:0] spaces [8];

  always_ff @(posedge clk)
    for (int number = 0; number < CELLS; number++)
      if (enable[number])
        spaces[{!(open || take), space}][BITS*number +: BITS] <= word;

  assign occupied = spaces[{1'b0, test_space}];

  // Slot store, slot 0 in the low half, one block RAM per reader. A read that meets a
  // write on one address is left undefined, which spares yosys's bypass in front of the
  // read address. Writes go to the space being binned and reads to the space under test,
  // so they meet only after a reset, in the test_start cycle before any lane reads, and
  // in a space whose test is already lost (design review case 28). The engine testbench
  // fails on a meeting while the space is under test.
  logic [7:0] slot_address;

  assign slot_address = {space, write_cell};

`ifndef SYNTHESIS
  logic [READERS-1:0] collision;

  always_comb
    for (int reader = 0; reader < READERS; reader++)
      collision[reader] = take && slot_address == {test_space, slot_cell[reader]};
`endif

  for (genvar reader = 0; reader < READERS; reader++) begin : stores
    (* no_rw_check, ram_style = "block" *) logic [35:0] slots [256];
    logic [35:0] slot_word;

    always_ff @(posedge clk) begin
      if (take && !taken)
        slots[slot_address][17:0] <= 18'({id, d});
      if (take && taken)
        slots[slot_address][35:18] <= 18'({id, d});
      slot_word <= slots[{test_space, slot_cell[reader]}];
    end

    assign slot_id[reader][0] = slot_word[12:5];
    assign slot_d[reader][0]  = slot_word[4:0];
    assign slot_id[reader][1] = slot_word[30:23];
    assign slot_d[reader][1]  = slot_word[22:18];
  end

endmodule

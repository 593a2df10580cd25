// Hit router: slices the five hits of each routing cycle into one queue per
// engine and sense layer and writes the oldest entry of every queue into the
// engine each cycle. The hit data of a routing cycle is written once, as one
// row, into a store per queue, and a queue keeps only row numbers and masks of
// its waiting positions. The capture and slice stages put the pushes of
// receiver window cycle c into router window cycle c, two cycles after start,
// and the row is written a cycle ahead of the push so that the read for the
// next cycle's write always finds it. A stop, for an event that the slot
// timing dropped, ends the window and discards the hits still on their way.
module hit_router import seeder_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  board,
  input  logic        start,
  input  logic        stop,

  input  logic [23:0] rx_hit_valid,
  input  hit_word_t   rx_hit_word [24],

  output logic [5:0]  wr_valid [4],
  output hit_id_t     wr_id    [4][6],
  output logic [5:0]  wr_cell  [4][6],
  output logic [10:0] wr_drift [4][6],

  output logic        report_valid,
  output logic [9:0]  drop_count,
  output logic [7:0]  unused_count
);

  localparam int POSITIONS   = 5;
  localparam int LAYERS      = 6;
  localparam int GROUPS      = 5;
  localparam int CLOSE_CYCLE = 48;

  // A row holds {cell base, drift} of every position. The cell base is the
  // cell for an even engine, and an odd engine flips its top bit.
  localparam int HIT_BITS = 17;

  typedef logic [5:0] row_t;

  // receiver read position
  logic       in_running;
  logic [2:0] in_group, in_slot;
  logic       capture;
  logic [2:0] group, slot;

  assign capture = start || in_running;
  assign group   = start ? 3'd0 : in_group;
  assign slot    = start ? 3'd0 : in_slot;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      in_running <= 1'b0;
      in_group   <= '0;
      in_slot    <= '0;
    end else if (capture) begin
      if (group == 3'd4) begin
        in_group   <= '0;
        in_slot    <= slot + 3'd1;
        in_running <= slot != 3'd7;
      end else begin
        in_group   <= group + 3'd1;
        in_slot    <= slot;
        in_running <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // the receivers must present a hit only in its lane's routing cycle
  always_ff @(posedge clk)
    if (!rst)
      for (int l = 0; l < LANES_IN; l++)
        if (rx_hit_valid[l] && !(capture && 3'(l / 5) == group))
          $error("hit_router: lane %0d presented a hit outside its routing cycle", l);
`endif

  // capture stage: position p takes lane 5*group + p
  logic [POSITIONS-1:0] captured_valid;
  hit_word_t            captured_word [POSITIONS];
  row_t                 captured_row;
  logic                 captured_cycle;

  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic      valid;
      hit_word_t word;
      valid = 1'b0;
      word  = '0;
      for (int g = 0; g < GROUPS; g++)
        if (GROUPS * g + p < LANES_IN && capture && group == 3'(g)) begin
          valid = rx_hit_valid[GROUPS * g + p];
          word  = rx_hit_word[GROUPS * g + p];
        end
      captured_valid[p] <= !rst && !stop && valid;
      captured_word[p]  <= word;
    end
    captured_row   <= {slot, group};
    captured_cycle <= !rst && capture;
  end

  // slice stage: engine slices, queue pushes and the row write

  // upper wire bits of the cells 32 below engine 0 up to 32 above engine 3
  logic [4:0] slice_high [ENGINES + 2];

  always_ff @(posedge clk)
    for (int k = 0; k < ENGINES + 2; k++) slice_high[k] <= {board, 2'b00} + 5'(k) - 5'd1;

  logic [HIT_BITS-1:0]  row_hit      [POSITIONS];
  row_t                 arrival_row;
  logic [POSITIONS-1:0] queue_push   [ENGINES][LAYERS];
  logic [2:0]           queue_rank   [ENGINES][LAYERS][POSITIONS];
  logic [POSITIONS-1:0] queue_more   [ENGINES][LAYERS];
  logic [POSITIONS-1:0] hit_unused;
  logic [1:0]           hit_pushes   [POSITIONS];

  // cell base: +8 for layers 0 and 4, +16 for the stereo layers
  always_comb
    for (int p = 0; p < POSITIONS; p++) begin
      logic [9:0] wire_cell;
      logic [2:0] layer;
      logic       axial, middle;
      logic [5:0] cell_base;
      wire_cell = hit_wire(captured_word[p]);
      layer     = hit_layer(captured_word[p]);
      axial     = layer == 3'd0 || layer == 3'd4;
      middle    = layer == 3'd2;
      cell_base[2:0] = wire_cell[2:0];
      cell_base[3]   = wire_cell[3] ^ axial;
      cell_base[4]   = middle ? wire_cell[4] : wire_cell[4] ^ (!axial || wire_cell[3]);
      cell_base[5]   = !middle && (wire_cell[5] ^ (wire_cell[4] && (!axial || wire_cell[3])));
      row_hit[p] = {cell_base, hit_drift(captured_word[p])};
    end

  always_ff @(posedge clk) begin
    logic [3:0]  in_slice [POSITIONS];
    logic [2:0]  layer    [POSITIONS];
    for (int p = 0; p < POSITIONS; p++) begin
      logic [9:0] wire_cell;
      logic [4:0] high, low;
      logic       below, same, above;
      wire_cell = hit_wire(captured_word[p]);
      layer[p]  = hit_layer(captured_word[p]);
      high = wire_cell[9:5];
      low  = wire_cell[4:0];
      for (int e = 0; e < ENGINES; e++) begin
        below = high == slice_high[e];
        same  = high == slice_high[e + 1];
        above = high == slice_high[e + 2];
        unique case (layer[p])
          3'd2:             in_slice[p][e] = same;
          3'd0, 3'd4:       in_slice[p][e] = same || (below && low >= 5'd24) || (above && low <= 5'd7);
          3'd1, 3'd3, 3'd5: in_slice[p][e] = same || (below && low >= 5'd16) || (above && low <= 5'd15);
          default:          in_slice[p][e] = 1'b0;
        endcase
        in_slice[p][e] = in_slice[p][e] && captured_valid[p] && !stop;
      end
      hit_unused[p] <= captured_valid[p] && !stop && in_slice[p] == 4'd0;
      hit_pushes[p] <= 2'($countones(in_slice[p]));
    end

    for (int e = 0; e < ENGINES; e++)
      for (int queue_layer = 0; queue_layer < LAYERS; queue_layer++)
        for (int p = 0; p < POSITIONS; p++)
          queue_push[e][queue_layer][p] <= in_slice[p][e] && layer[p] == 3'(queue_layer);
    arrival_row <= captured_row;
  end

  // Rank of each position among the pushes of a cycle, and whether a cycle
  // pushes more than k hits, as tables over the push bits. Written with
  // adders, these map to carry chains and a deeper stage.
  typedef logic [2:0] rank_table_t [32];
  typedef logic       more_table_t [32];

  function automatic rank_table_t rank_table(int position);
    for (int pushes = 0; pushes < 32; pushes++)
      rank_table[pushes] = 3'($countones(pushes & ((1 << position) - 1)));
  endfunction

  function automatic more_table_t more_table(int count);
    for (int pushes = 0; pushes < 32; pushes++)
      more_table[pushes] = $countones(pushes) > count;
  endfunction

  localparam rank_table_t RANK [POSITIONS] = '{rank_table(0), rank_table(1), rank_table(2),
                                               rank_table(3), rank_table(4)};
  localparam more_table_t MORE_THAN [POSITIONS] = '{more_table(0), more_table(1), more_table(2),
                                                    more_table(3), more_table(4)};

  // ranks and push counts of the queue stage
  always_comb
    for (int e = 0; e < ENGINES; e++)
      for (int queue_layer = 0; queue_layer < LAYERS; queue_layer++)
        for (int p = 0; p < POSITIONS; p++) begin
          queue_rank[e][queue_layer][p] = RANK[p][queue_push[e][queue_layer]];
          queue_more[e][queue_layer][p] = MORE_THAN[p][queue_push[e][queue_layer]];
        end

  // A row store holds the low nine bits of positions 0 to 3 in one block RAM,
  // four 9-bit words per row, so that its 9-bit read port picks the position.
  // The rest of the row goes into a LUT RAM ring: the upper eight bits of
  // every position and the low nine bits of position 4.
  localparam int RING_BITS = 8 * POSITIONS + 9;

  logic [35:0]          row_low;
  logic [RING_BITS-1:0] row_ring;
  logic                 row_write;
  row_t                 write_row;

  assign row_write = captured_cycle;
  assign write_row = captured_row;

  always_comb begin
    for (int p = 0; p < 4; p++) row_low[9 * p +: 9] = row_hit[p][8:0];
    for (int p = 0; p < POSITIONS; p++) row_ring[8 * p +: 8] = row_hit[p][16:9];
    row_ring[RING_BITS-1 -: 9] = row_hit[4][8:0];
  end

  // The ring has sixteen rows, addressed by the low slot bit and the group.
  // Ten consecutive rows all differ in these bits, and a queue reads a row at
  // most eight rows after it, so a ring slot is never reused while read.
  function automatic logic [3:0] ring_slot(row_t row);
    return row[3:0];
  endfunction

`ifndef SYNTHESIS
  row_t ring_rows [16];

  always_ff @(posedge clk)
    if (row_write) ring_rows[ring_slot(write_row)] <= write_row;
`endif

  // router window, two cycles behind the receivers' window
  logic       start_late;
  logic       window_running;
  logic [5:0] window_cycle;
  logic       closing, closing_next;

  assign closing_next = window_running && (window_cycle == 6'(CLOSE_CYCLE - 1) || start_late || stop);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_late     <= 1'b0;
      window_running <= 1'b0;
      window_cycle   <= '0;
      closing        <= 1'b0;
    end else begin
      start_late  <= start && !stop;
      // a start inside the window (the slot timing restarted) closes it early
      closing     <= closing_next;
      if (stop) begin
        window_running <= 1'b0;
      end else if (start_late) begin
        window_running <= 1'b1;
        window_cycle   <= '0;
      end else if (window_running) begin
        window_cycle <= window_cycle + 6'd1;
        if (window_cycle == 6'(CLOSE_CYCLE)) window_running <= 1'b0;
      end
    end
  end

  // lowest waiting position of a mask, and the mask without it
  function automatic logic [2:0] first_position(logic [POSITIONS-1:0] mask);
    first_position = 3'd0;
    for (int p = POSITIONS - 1; p >= 0; p--)
      if (mask[p]) first_position = 3'(p);
  endfunction

  function automatic logic [POSITIONS-1:0] without_first(logic [POSITIONS-1:0] mask);
    for (int p = 0; p < POSITIONS; p++) without_first[p] = mask[p] && (mask & ((5'd1 << p) - 5'd1)) != '0;
  endfunction

  // FIFO pointer increment, kept off the carry chains
  function automatic logic [2:0] step(logic [2:0] pointer, logic enable);
    return {pointer[2] ^ (enable && pointer[1] && pointer[0]), pointer[1] ^ (enable && pointer[0]),
            pointer[0] ^ enable};
  endfunction

  // queues
  logic [LAYERS-1:0] waiting [ENGINES];

  typedef struct packed {
    row_t                 row;
    logic [2:0]           position;
    logic [POSITIONS-1:0] rest;
    logic                 more;
  } queued_row_t;

  // The fill level is kept as a thermometer code (bit i set while more than i
  // entries wait), which keeps the pop, room and refill logic to a few LUTs.
  // The entries are the head row with the position written next and the
  // positions after it, and a FIFO of the later rows. A row is stored with
  // its first position apart, so that the read address of the row RAMs comes
  // from registers and the FIFO's output without a priority encoder.
  for (genvar e = 0; e < ENGINES; e++) begin : engine
    for (genvar layer = 0; layer < LAYERS; layer++) begin : sense_layer
      logic [7:0] level, after_pop, level_next;
      logic [POSITIONS-1:0] push, accept, more;
      logic       pop;

      assign push      = queue_push[e][layer];
      assign more      = queue_more[e][layer];
      assign pop       = level[0];
      assign after_pop = {1'b0, level[7:1]};

      // the level after the pushes adds two thermometer codes
      always_comb begin
        for (int p = 0; p < POSITIONS; p++)
          accept[p] = push[p] && !after_pop[7 - queue_rank[e][layer][p]];
        for (int i = 0; i < 8; i++) begin
          level_next[i] = after_pop[i] || (i < POSITIONS && more[i]);
          for (int j = 0; j < i && j < 7; j++)
            if (i - j - 1 < POSITIONS) level_next[i] = level_next[i] || (after_pop[j] && more[i - j - 1]);
        end
      end

      row_t                 head_row;
      logic [2:0]           head_position;
      logic [POSITIONS-1:0] head_rest;
      logic                 head_more;
      logic [2:0]           fifo_read, fifo_write;
      logic                 fifo_filled, fifo_last;
      queued_row_t          fifo [8];

      queued_row_t          arriving, fifo_out, next;
      logic                 from_head, from_fifo, fifo_put;

      assign fifo_out = fifo[fifo_read];

      // The FIFO holds at most seven rows, since the head holds a hit of its
      // own, so equal pointers always mean empty. fifo_filled keeps the
      // pointer compare off the choice of the next row.
      assign fifo_last = step(fifo_read, 1'b1) == fifo_write;

      always_comb begin
        arriving.row      = arrival_row;
        arriving.position = first_position(push);
        for (int p = 0; p < POSITIONS; p++) arriving.rest[p] = accept[p] && queue_rank[e][layer][p] != 3'd0;
        arriving.more     = more[1] && !after_pop[6];

        from_head = head_more;
        from_fifo = !head_more && fifo_filled;
        fifo_put  = accept != '0 && (from_head || from_fifo);
        if (from_head) begin
          next.row      = head_row;
          next.position = first_position(head_rest);
          next.rest     = without_first(head_rest);
          next.more     = without_first(head_rest) != '0;
        end else if (from_fifo) begin
          next = fifo_out;
        end else begin
          next = arriving;
        end
      end

      // A queue empties on entry to the closing cycle instead of during it,
      // which keeps closing out of the pop and the choice of the next row. The
      // FIFO pointers meet again at the end of the closing cycle.
      always_ff @(posedge clk) begin
        if (rst) begin
          level       <= '0;
          head_more   <= 1'b0;
          fifo_read   <= '0;
          fifo_write  <= '0;
          fifo_filled <= 1'b0;
        end else begin
          level       <= closing_next ? 8'd0 : level_next;
          head_more   <= next.more && !closing_next;
          fifo_read   <= closing ? fifo_write : step(fifo_read, from_fifo);
          fifo_write  <= step(fifo_write, fifo_put);
          fifo_filled <= !closing_next && (fifo_put || (fifo_filled && !(from_fifo && fifo_last)));
        end
        if (fifo_put) fifo[fifo_write] <= arriving;
        head_row      <= next.row;
        head_position <= next.position;
        head_rest     <= next.rest;
      end

`ifndef SYNTHESIS
      always_ff @(posedge clk)
        if (!rst && !closing) begin
          if (!level[0] && (head_more || fifo_read != fifo_write))
            $error("hit_router: queue %0d.%0d holds rows while its level is zero", e, layer);
          if (fifo_filled != (fifo_read != fifo_write))
            $error("hit_router: queue %0d.%0d FIFO flag differs from its pointers", e, layer);
        end
`endif

      // Row store of this queue, read at the next head. A read meets the row
      // being written only while the queue is empty or closing and its output
      // unused, so the block RAM leaves the collision undefined, which spares
      // the bypass logic that yosys would otherwise add.
      (* no_rw_check *) logic [8:0] low_words [256];
      logic [RING_BITS-1:0] ring [16];
      logic [RING_BITS-1:0] ring_out;
      logic [8:0]           low_out, last_low;
      logic [7:0]           high_low, high_last;

      assign ring_out = ring[ring_slot(next.row)];

      always_ff @(posedge clk) begin
        if (row_write) begin
          for (int k = 0; k < 4; k++) low_words[{write_row, 2'(k)}] <= row_low[9 * k +: 9];
          ring[ring_slot(write_row)] <= row_ring;
        end
        low_out   <= low_words[{next.row, next.position[1:0]}];
        last_low  <= ring_out[RING_BITS-1 -: 9];
        high_last <= ring_out[32 +: 8];
        high_low  <= ring_out[8 * next.position[1:0] +: 8];
      end

`ifndef SYNTHESIS
      // a row read while it was written, or from a ring slot since reused,
      // must not be used
      logic collided;
      row_t ring_owner;
      always_ff @(posedge clk) begin
        collided   <= row_write && next.row == write_row;
        ring_owner <= ring_rows[ring_slot(next.row)];
        if (!rst && collided && pop)
          $error("hit_router: queue %0d.%0d writes a row read while it was written", e, layer);
        if (!rst && pop && ring_owner != head_row)
          $error("hit_router: queue %0d.%0d reads ring slot %0d after its reuse", e, layer,
                 ring_slot(head_row));
      end
`endif

      logic [16:0] oldest;
      logic [2:0]  head_group;
      assign oldest     = head_position[2] ? {high_last, last_low} : {high_low, low_out};
      assign head_group = head_row[2:0];
      assign wr_valid[e][layer] = pop;
      assign waiting[e][layer]  = level[0];
      assign wr_id[e][layer]    = {{head_group, 2'b00} + 5'(head_group) + 5'(head_position), head_row[5:3]};
      assign wr_cell[e][layer]  = oldest[16:11] ^ {layer != 2 && e % 2 == 1, 5'd0};
      assign wr_drift[e][layer] = oldest[10:0];
    end
  end

  // Drop and unused counts per event. Every push is either written or
  // dropped by the queue, full or at the close, so an event's drops are its
  // pushes less its writes. These counts pass two stages, and the report
  // follows the window's close by four cycles.
  logic [2:0] engine_writes [ENGINES];
  logic [3:0] pushes_late;
  logic [2:0] cycle_unused;
  logic [9:0] cycle_change;
  logic [2:0] close_delay;
  logic [9:0] drops_total, event_drops;
  logic [7:0] unused_total;

  assign cycle_unused = 3'($countones(hit_unused));

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++)
      engine_writes[e] <= closing ? 3'd0 : 3'($countones(waiting[e]));
    pushes_late  <= 4'(hit_pushes[0]) + 4'(hit_pushes[1]) + 4'(hit_pushes[2]) + 4'(hit_pushes[3])
                    + 4'(hit_pushes[4]);
    cycle_change <= 10'(pushes_late) - 10'(engine_writes[0]) - 10'(engine_writes[1])
                    - 10'(engine_writes[2]) - 10'(engine_writes[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_delay  <= '0;
      drops_total  <= '0;
      event_drops  <= '0;
      unused_total <= '0;
      report_valid <= 1'b0;
      drop_count   <= '0;
      unused_count <= '0;
    end else begin
      close_delay  <= {close_delay[1:0], closing};
      report_valid <= close_delay[2];

      // the arrivals of the closing cycle already belong to the next event
      if (closing) begin
        unused_count <= unused_total;
        unused_total <= 8'(cycle_unused);
      end else begin
        unused_total <= unused_total + 8'(cycle_unused);
      end

      if (close_delay[1]) begin
        event_drops <= drops_total;
        drops_total <= cycle_change;
      end else begin
        drops_total <= drops_total + cycle_change;
      end
      if (close_delay[2]) drop_count <= event_drops;
    end
  end

endmodule

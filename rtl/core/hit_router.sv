// Hit router: slices the five hits of each routing cycle into one queue per
// engine and sense layer and writes the oldest entry of every queue into the
// engine each cycle. The hits are registered on arrival, so router window
// cycle c pushes the hits that the receivers presented in their window cycle
// c, one cycle after start. A queue keeps its entries in five single-write
// banks, one per arrival position, and a small table records which bank
// holds each entry, so no storage word needs a five-way write multiplexer.
module hit_router import seeder_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  board,
  input  logic        start,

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
  localparam int ENTRY_BITS  = 25;
  localparam int CLOSE_CYCLE = 48;

  typedef struct packed {
    logic             valid;
    logic [2:0]       layer;
    hit_id_t          id;
    logic [10:0]      drift;
    logic [3:0]       in_slice;
    logic [3:0][5:0]  bin_cell;
  } arrival_t;

  // receiver read position
  logic       in_running;
  logic [2:0] in_group, in_slot;
  logic       capture;
  logic [2:0] group, slot;

  assign capture = start || in_running;
  assign group   = start ? 3'd0 : in_group;
  assign slot    = start ? 3'd0 : in_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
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

  // slices of the arriving hits
  arrival_t arriving [POSITIONS];
  arrival_t arrival  [POSITIONS];

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic [4:0]  lane;
      hit_word_t   word;
      logic [9:0]  wire_cell;
      logic [4:0]  high, low;

      lane = {group, 2'b00} + 5'(group) + 5'(p);
      arriving[p] = '0;
      word = '0;
      if (capture && lane < 5'(LANES_IN)) begin
        arriving[p].valid = rx_hit_valid[lane];
        word = rx_hit_word[lane];
      end
      wire_cell            = hit_wire(word);
      arriving[p].layer    = hit_layer(word);
      arriving[p].drift    = hit_drift(word);
      arriving[p].id       = {lane, slot};
      low = wire_cell[4:0];

      for (int e = 0; e < ENGINES; e++) begin
        high = wire_cell[9:5] - {board, 2'(e)};
        unique case (arriving[p].layer)
          3'd2: begin
            arriving[p].in_slice[e] = high == 5'd0;
            arriving[p].bin_cell[e]     = {1'b0, low};
          end
          3'd0, 3'd4: begin
            arriving[p].in_slice[e] = high == 5'd0 || (high == 5'h1f && low >= 5'd24)
                                      || (high == 5'd1 && low <= 5'd7);
            arriving[p].bin_cell[e]     = {high[0], low} + 6'd8;
          end
          3'd1, 3'd3, 3'd5: begin
            arriving[p].in_slice[e] = high == 5'd0 || (high == 5'h1f && low >= 5'd16)
                                      || (high == 5'd1 && low <= 5'd15);
            arriving[p].bin_cell[e]     = {high[0], low} + 6'd16;
          end
          default: begin
            arriving[p].in_slice[e] = 1'b0;
            arriving[p].bin_cell[e]     = '0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk)
    if (rst) for (int p = 0; p < POSITIONS; p++) arrival[p] <= '0;
    else     for (int p = 0; p < POSITIONS; p++) arrival[p] <= arriving[p];

`ifndef SYNTHESIS
  // the receivers must present a hit only in its lane's routing cycle
  always_ff @(posedge clk)
    if (!rst)
      for (int l = 0; l < LANES_IN; l++)
        if (rx_hit_valid[l] && !(capture && 3'(l / 5) == group))
          $error("hit_router: lane %0d presented a hit outside its routing cycle", l);
`endif

  // router window
  logic       window_running;
  logic [5:0] window_cycle;
  logic       closing;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_running <= 1'b0;
      window_cycle   <= '0;
      closing        <= 1'b0;
    end else begin
      closing <= window_running && window_cycle == 6'(CLOSE_CYCLE - 1);
      if (start) begin
        window_running <= 1'b1;
        window_cycle   <= '0;
      end else if (window_running) begin
        window_cycle <= window_cycle + 6'd1;
        if (window_cycle == 6'(CLOSE_CYCLE)) window_running <= 1'b0;
      end
    end
  end

  // queues
  logic [3:0] occupancy [ENGINES][LAYERS];
  logic [2:0] dropped   [ENGINES][LAYERS];

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    for (genvar layer = 0; layer < LAYERS; layer++) begin : sense_layer
      logic [3:0] occupied;
      logic [2:0] head;
      logic [2:0] owner [8];
      logic [POSITIONS-1:0] push, accept;
      logic [2:0] place [POSITIONS];
      logic [3:0] base;
      logic [2:0] tail;
      logic       pop;
      logic [ENTRY_BITS-1:0] bank_out [POSITIONS];

      assign pop  = !closing && occupied != 4'd0;
      assign base = closing ? 4'd0 : occupied - 4'(pop);
      assign tail = closing ? head : head + occupied[2:0];

      always_comb begin
        logic [2:0] ahead;
        ahead = '0;
        for (int p = 0; p < POSITIONS; p++) begin
          push[p]   = arrival[p].valid && arrival[p].layer == 3'(layer) && arrival[p].in_slice[e];
          place[p]  = tail + ahead;
          accept[p] = push[p] && base + 4'(ahead) < 4'(ROUTE_QUEUE);
          ahead     = ahead + 3'(push[p]);
        end
      end

      always_comb begin
        logic [2:0] drops;
        drops = '0;
        for (int p = 0; p < POSITIONS; p++) drops = drops + 3'(push[p] && !accept[p]);
        dropped[e][layer] = drops;
      end

      // one bank per arrival position
      for (genvar p = 0; p < POSITIONS; p++) begin : bank
        logic [ENTRY_BITS-1:0] entries [8];
        always_ff @(posedge clk)
          if (accept[p])
            entries[place[p]] <= {arrival[p].id, arrival[p].bin_cell[e], arrival[p].drift};
        assign bank_out[p] = entries[head];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          occupied <= '0;
          head     <= '0;
        end else begin
          occupied <= base + 4'($countones(accept));
          head     <= head + 3'(pop);
        end
        for (int p = 0; p < POSITIONS; p++)
          if (accept[p]) owner[place[p]] <= 3'(p);
      end

      assign occupancy[e][layer] = occupied;

      logic [ENTRY_BITS-1:0] oldest;
      assign oldest = bank_out[owner[head]];
      assign wr_valid[e][layer] = pop;
      assign wr_id[e][layer]    = oldest[24:17];
      assign wr_cell[e][layer]  = oldest[16:11];
      assign wr_drift[e][layer] = oldest[10:0];
    end
  end

  // drop and unused counts per event
  logic [4:0] cycle_drops, cycle_unused;
  logic [9:0] drops_total;
  logic [7:0] unused_total;

  always_ff @(posedge clk) begin
    logic [4:0] drops_now, unused_now;
    logic [7:0] late;
    drops_now  = '0;
    unused_now = '0;
    late       = '0;
    for (int e = 0; e < ENGINES; e++)
      for (int layer = 0; layer < LAYERS; layer++) begin
        drops_now = drops_now + 5'(dropped[e][layer]);
        late      = late + 8'(occupancy[e][layer]);
      end
    for (int p = 0; p < POSITIONS; p++)
      unused_now = unused_now + 5'(arrival[p].valid && arrival[p].in_slice == 4'd0);

    if (rst) begin
      cycle_drops  <= '0;
      cycle_unused <= '0;
      drops_total  <= '0;
      unused_total <= '0;
      report_valid <= 1'b0;
      drop_count   <= '0;
      unused_count <= '0;
    end else begin
      cycle_drops  <= drops_now;
      cycle_unused <= unused_now;
      report_valid <= closing;
      if (closing) begin
        // entries still queued when the window closes are late
        drop_count   <= drops_total + 10'(cycle_drops) + 10'(late);
        unused_count <= unused_total + 8'(cycle_unused);
        drops_total  <= '0;
        unused_total <= '0;
      end else begin
        drops_total  <= drops_total + 10'(cycle_drops);
        unused_total <= unused_total + 8'(cycle_unused);
      end
    end
  end

endmodule

// Hit router: slices the five hits of each routing cycle into one queue per
// engine and sense layer and writes the oldest entry of every queue into the
// engine each cycle. Two register stages sit in front of the queues (capture,
// then slices and queue ranks), so router window cycle c pushes the hits that
// the receivers presented in their window cycle c, two cycles after start. A
// queue keeps its entries in five single-write banks, one per arrival
// position, and a small table records which bank holds each entry.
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
    hit_id_t          id;
    hit_word_t        word;
  } capture_t;

  typedef struct packed {
    hit_id_t          id;
    logic [10:0]      drift;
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

`ifndef SYNTHESIS
  // the receivers must present a hit only in its lane's routing cycle
  always_ff @(posedge clk)
    if (!rst)
      for (int l = 0; l < LANES_IN; l++)
        if (rx_hit_valid[l] && !(capture && 3'(l / 5) == group))
          $error("hit_router: lane %0d presented a hit outside its routing cycle", l);
`endif

  // capture stage: the five lanes of this routing cycle
  capture_t captured [POSITIONS];

  always_ff @(posedge clk)
    for (int p = 0; p < POSITIONS; p++) begin
      logic [4:0] lane;
      lane = {group, 2'b00} + 5'(group) + 5'(p);
      captured[p].valid <= !rst && capture && lane < 5'(LANES_IN) && rx_hit_valid[lane];
      captured[p].word  <= rx_hit_word[lane];
      captured[p].id    <= {lane, slot};
    end

  // slice stage: engine slices, queue pushes and each hit's rank in its queue
  logic [4:0] engine_high [ENGINES][3];

  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      engine_high[e][0] <= {board, 2'(e)} - 5'd1;
      engine_high[e][1] <= {board, 2'(e)};
      engine_high[e][2] <= {board, 2'(e)} + 5'd1;
    end

  arrival_t             arrival      [POSITIONS];
  logic [POSITIONS-1:0] queue_push   [ENGINES][LAYERS];
  logic [2:0]           queue_rank   [ENGINES][LAYERS][POSITIONS];
  logic [2:0]           queue_pushes [ENGINES][LAYERS];
  logic [2:0]           cycle_unused_next;

  always_ff @(posedge clk) begin
    logic [3:0]  in_slice [POSITIONS];
    logic [2:0]  layer    [POSITIONS];
    logic [2:0]  unused;
    unused = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      logic [9:0] wire_cell;
      logic [4:0] high, low;
      logic       below, same, above;
      wire_cell = hit_wire(captured[p].word);
      layer[p]  = hit_layer(captured[p].word);
      high = wire_cell[9:5];
      low  = wire_cell[4:0];
      arrival[p].id    <= captured[p].id;
      arrival[p].drift <= hit_drift(captured[p].word);
      for (int e = 0; e < ENGINES; e++) begin
        below = high == engine_high[e][0];
        same  = high == engine_high[e][1];
        above = high == engine_high[e][2];
        unique case (layer[p])
          3'd2: begin
            in_slice[p][e] = same;
            arrival[p].bin_cell[e] <= {1'b0, low};
          end
          3'd0, 3'd4: begin
            in_slice[p][e] = same || (below && low >= 5'd24) || (above && low <= 5'd7);
            arrival[p].bin_cell[e] <= {high[0] ^ 1'(e), low} + 6'd8;
          end
          3'd1, 3'd3, 3'd5: begin
            in_slice[p][e] = same || (below && low >= 5'd16) || (above && low <= 5'd15);
            arrival[p].bin_cell[e] <= {high[0] ^ 1'(e), low} + 6'd16;
          end
          default: begin
            in_slice[p][e] = 1'b0;
            arrival[p].bin_cell[e] <= '0;
          end
        endcase
        in_slice[p][e] = in_slice[p][e] && captured[p].valid;
      end
      unused = unused + 3'(captured[p].valid && in_slice[p] == 4'd0);
    end

    for (int e = 0; e < ENGINES; e++)
      for (int queue_layer = 0; queue_layer < LAYERS; queue_layer++) begin
        logic [2:0] ahead;
        ahead = '0;
        for (int p = 0; p < POSITIONS; p++) begin
          logic push;
          push = in_slice[p][e] && layer[p] == 3'(queue_layer);
          queue_push[e][queue_layer][p] <= push;
          queue_rank[e][queue_layer][p] <= ahead;
          ahead = ahead + 3'(push);
        end
        queue_pushes[e][queue_layer] <= ahead;
      end
    cycle_unused_next <= unused;
  end

  // router window, two cycles behind the receivers' window
  logic       start_late;
  logic       window_running;
  logic [5:0] window_cycle;
  logic       closing;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_late     <= 1'b0;
      window_running <= 1'b0;
      window_cycle   <= '0;
      closing        <= 1'b0;
    end else begin
      start_late  <= start;
      // a start inside the window (the slot timing restarted) closes it early
      closing     <= window_running && (window_cycle == 6'(CLOSE_CYCLE - 1) || start_late);
      if (start_late) begin
        window_running <= 1'b1;
        window_cycle   <= '0;
      end else if (window_running) begin
        window_cycle <= window_cycle + 6'd1;
        if (window_cycle == 6'(CLOSE_CYCLE)) window_running <= 1'b0;
      end
    end
  end

  // queues
  logic [3:0] dropped   [ENGINES][LAYERS];

  // The fill level is kept as a thermometer code (bit i set while more than i
  // entries wait), which keeps the pop, room and refill logic to a few LUTs.
  for (genvar e = 0; e < ENGINES; e++) begin : engine
    for (genvar layer = 0; layer < LAYERS; layer++) begin : sense_layer
      logic [7:0] level, after_pop, level_next;
      logic [2:0] head, tail, taken;
      logic [2:0] owner [8];
      logic [POSITIONS-1:0] push, accept;
      logic [2:0] place [POSITIONS];
      logic [2:0] pushes;
      logic       pop;
      logic [ENTRY_BITS-1:0] bank_out [POSITIONS];

      assign push      = queue_push[e][layer];
      assign pushes    = queue_pushes[e][layer];
      assign pop       = !closing && level[0];
      assign after_pop = closing ? 8'd0 : {1'b0, level[7:1]};

      always_comb begin
        for (int p = 0; p < POSITIONS; p++) begin
          place[p]  = tail + queue_rank[e][layer][p];
          accept[p] = push[p] && !after_pop[7 - queue_rank[e][layer][p]];
        end
        for (int i = 0; i < 8; i++)
          level_next[i] = 32'(pushes) > i || (i >= 32'(pushes) && after_pop[i - 32'(pushes)]);
        taken = 3'($countones(accept));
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
          level <= '0;
          head  <= '0;
          tail  <= '0;
          dropped[e][layer] <= '0;
        end else begin
          level <= level_next;
          head  <= closing ? tail : head + 3'(pop);
          tail  <= tail + taken;
          // a closing queue reports its flushed entries, the new event cannot drop yet
          if (closing)
            dropped[e][layer] <= level[7] ? 4'd8 : 4'(tail - head);
          else
            dropped[e][layer] <= 4'(pushes - taken);
        end
        for (int p = 0; p < POSITIONS; p++)
          if (accept[p]) owner[place[p]] <= 3'(p);
      end

      logic [ENTRY_BITS-1:0] oldest;
      assign oldest = bank_out[owner[head]];
      assign wr_valid[e][layer] = pop;
      assign wr_id[e][layer]    = oldest[24:17];
      assign wr_cell[e][layer]  = oldest[16:11];
      assign wr_drift[e][layer] = oldest[10:0];
    end
  end

  // drop and unused counts per event; the drops pass two adder stages, so the
  // report follows the window's close by four cycles
  localparam int GROUPS = 4;
  logic [5:0] group_drops [GROUPS];
  logic [7:0] cycle_drops;
  logic [2:0] close_delay;
  logic [9:0] drops_total;
  logic [7:0] unused_total;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [5:0] sum;
      sum = '0;
      for (int layer = 0; layer < LAYERS; layer++) sum = sum + 6'(dropped[g][layer]);
      group_drops[g] <= sum;
    end
    cycle_drops <= 8'(group_drops[0]) + 8'(group_drops[1]) + 8'(group_drops[2]) + 8'(group_drops[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_delay  <= '0;
      drops_total  <= '0;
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
        unused_total <= 8'(cycle_unused_next);
      end else begin
        unused_total <= unused_total + 8'(cycle_unused_next);
      end

      if (close_delay[2]) begin
        drop_count  <= drops_total + 10'(cycle_drops);
        drops_total <= '0;
      end else begin
        drops_total <= drops_total + 10'(cycle_drops);
      end
    end
  end

endmodule

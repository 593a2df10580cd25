// Core domain: sequencer, hit router, four seeding engines, merger and transmit record
module core_top import seeder_pkg::*; #(
  parameter int VARIANT       = 0,
  parameter int ENGINES_BUILT = ENGINES
) (
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic [2:0]    board,

  input  logic          m_slot_start,
  input  logic [15:0]   m_slot_event,
  input  logic [2:0]    m_slot_phase,
  input  slot_tag_t     m_slot_tag,
  input  prebuffer_slot_t m_slot_buffer,
  input  logic          m_slot_reload,

  output logic          rx_read_start,
  output slot_tag_t     rx_read_tag,
  output prebuffer_slot_t rx_read_buffer,
  output logic          rx_read_stop,
  input  logic [23:0]   rx_hit_valid,
  input  hit_word_t     rx_hit_word [24],
  input  logic          rx_status_valid,
  input  lane_status_t  rx_status [24],

  output logic          tx_record_valid,
  output slot_tag_t     tx_record_tag,
  output prebuffer_slot_t tx_record_buffer,
  output event_word_t   tx_event_word,
  output logic [23:0]   tx_lane_flags,
  output seed_word_t    tx_seeds [32],

  input  table_write_t  table_write,
  output count_report_t count_report
);

  // the slot phase is used only by the transmitters
  logic unused_phase;
  assign unused_phase = ^m_slot_phase;

  // schedule
  logic        route_start, route_stop, bin_open, test_start, merge_start, results_ready;
  logic [4:0]  merge_pairs;
  logic [1:0]  bin_space, test_space;
  logic        status_strobe, report_strobe, record_strobe;
  logic [1:0]  status_slot, report_slot, record_slot;
  slot_tag_t   event_tag    [4];
  prebuffer_slot_t event_buffer [4];
  logic [15:0] event_number [4];
  logic        event_reload [4];
  logic [15:0] sequence_count;

  core_sequencer sequencer (
    .clk(clk_core), .rst(rst_core),
    .m_slot_start, .m_slot_event, .m_slot_tag, .m_slot_buffer, .m_slot_reload, .results_ready,
    .rx_read_start, .rx_read_tag, .rx_read_buffer, .rx_read_stop,
    .route_start, .route_stop, .bin_open, .bin_space,
    .status_strobe, .status_slot,
    .report_strobe, .report_slot,
    .test_start, .test_space,
    .merge_start, .merge_pairs,
    .record_strobe, .record_slot,
    .event_tag, .event_buffer, .event_number, .event_reload, .sequence_count);

  // routing
  logic [5:0]  wr_valid [ENGINES];
  hit_id_t     wr_id    [ENGINES][6];
  logic [5:0]  wr_cell  [ENGINES][6];
  logic [10:0] wr_drift [ENGINES][6];
  logic        route_report;
  logic [9:0]  router_drops;
  logic [7:0]  router_unused;

  hit_router router (
    .clk(clk_core), .rst(rst_core), .board, .start(route_start), .stop(route_stop),
    .rx_hit_valid, .rx_hit_word,
    .wr_valid, .wr_id, .wr_cell, .wr_drift,
    .report_valid(route_report), .drop_count(router_drops), .unused_count(router_unused));

  // engines
  logic           result_valid        [ENGINES];
  logic [6:0]     result_count        [ENGINES];
  logic           result_half         [ENGINES];
  logic [3:0]     result_bucket       [ENGINES][STORE_MAX];
  logic [6:0]     result_rank         [ENGINES][STORE_MAX];
  logic [6:0]     result_bucket_count [ENGINES][BUCKETS];
  logic           result_next         [ENGINES];
  logic [6:0]     result_next_bucket_count [ENGINES][BUCKETS];
  engine_counts_t result_counts       [ENGINES];
  logic [6:0]     seed_addr           [ENGINES][2];
  engine_seed_t   seed_data           [ENGINES][2];

  for (genvar e = 0; e < ENGINES_BUILT; e++) begin : engine
    seeding_engine #(.VARIANT(VARIANT), .ENGINE(e)) seeding (
      .clk(clk_core), .rst(rst_core),
      .bin_open, .bin_space,
      .wr_valid(wr_valid[e]), .wr_id(wr_id[e]), .wr_cell(wr_cell[e]), .wr_drift(wr_drift[e]),
      .test_start, .test_space,
      .result_valid(result_valid[e]), .result_count(result_count[e]), .result_half(result_half[e]),
      .result_bucket(result_bucket[e]), .result_rank(result_rank[e]),
      .result_bucket_count(result_bucket_count[e]),
      .result_next(result_next[e]), .result_next_bucket_count(result_next_bucket_count[e]),
      .result_counts(result_counts[e]), .seed_addr(seed_addr[e]), .seed_data(seed_data[e]),
      .table_we(table_write.write), .table_layer(table_write.layer), .table_addr(table_write.entry),
      .table_data(table_write.data));
  end

  // Bring-up image only: an engine left out reports with engine 0 and without seeds, so the
  // merge starts at its normal cycle.
  for (genvar e = ENGINES_BUILT; e < ENGINES; e++) begin : absent
    assign result_valid[e]                  = result_valid[0];
    assign result_next[e]                   = result_next[0];
    assign result_half[e]                   = result_half[0];
    assign result_next_bucket_count[e]      = '{default: '0};
    assign result_count[e]                  = '0;
    assign result_counts[e]                 = '0;
    assign result_bucket_count[e]           = '{default: '0};
    assign result_bucket[e]                 = '{default: '0};
    assign result_rank[e]                   = '{default: 7'(STORE_MAX)};
    assign seed_data[e]                     = '{default: '0};
  end

  // Each engine delivers one result per event, in order. The balance counts
  // results not yet merged, so a result that misses its merge is dropped when
  // it comes, and an engine without a result at the merge start joins it
  // with no seeds and raises the work overflow bit.
  logic signed [2:0]  balance [ENGINES];
  logic [ENGINES-1:0] engine_ready, merge_mask, merge_mask_held, reporting, count_mask;
  logic               merging;
  logic [6:0]         merge_count [ENGINES];
  logic [6:0]         merge_bucket_count [ENGINES][BUCKETS], merge_bucket_count_ahead [ENGINES][BUCKETS];
  logic signed [2:0]  balance_next [ENGINES];
  logic [ENGINES-1:0] count_mask_ahead;

  always_comb
    for (int e = 0; e < ENGINES; e++) engine_ready[e] = balance[e] > 0;

  assign results_ready = &engine_ready;

  // The merger takes the counts in the cycle before its start, so until the start they
  // also include a result that arrives in that cycle.
  always_comb begin
    merge_mask = merge_start ? engine_ready : merge_mask_held;
    for (int e = 0; e < ENGINES; e++) reporting[e] = result_valid[e];
    count_mask = merge_start ? engine_ready : merging ? merge_mask_held : (engine_ready | reporting);
    for (int e = 0; e < ENGINES; e++) begin
      merge_count[e] = count_mask[e] ? result_count[e] : 7'd0;
      for (int b = 0; b < BUCKETS; b++)
        merge_bucket_count[e][b] = count_mask[e] ? result_bucket_count[e][b] : 7'd0;
    end
  end

  // The merger loads its walk state in two steps and takes the per-bucket counts one cycle
  // ahead: these are the counts that merge_bucket_count will give in the next cycle, unless a
  // merge starts in it.
  logic               merging_next;
  logic [ENGINES-1:0] mask_held_next;

  always_comb begin
    merging_next   = merge_start || (merging && !record_strobe);
    mask_held_next = merge_start ? engine_ready : merge_mask_held;
    for (int e = 0; e < ENGINES; e++) begin
      balance_next[e]     = balance[e] + 3'(result_valid[e]) - 3'(merge_start);
      count_mask_ahead[e] = merging_next ? mask_held_next[e] : (balance_next[e] > 0 || result_next[e]);
      for (int b = 0; b < BUCKETS; b++)
        merge_bucket_count_ahead[e][b] = !count_mask_ahead[e] ? 7'd0
                                       : result_next[e] ? result_next_bucket_count[e][b] : result_bucket_count[e][b];
    end
  end

  always_ff @(posedge clk_core)
    if (rst_core) begin
      merge_mask_held <= '0;
      merging         <= 1'b0;
      for (int e = 0; e < ENGINES; e++) balance[e] <= '0;
    end else begin
      merge_mask_held <= mask_held_next;
      merging         <= merging_next;
      for (int e = 0; e < ENGINES; e++)
        balance[e] <= balance_next[e];
    end

  // merge
  logic [5:0]  merged_count;
  logic [7:0]  merged_left_out;
  seed_word_t  merged [SEEDS_MAX];

  seed_merger merger (
    .clk(clk_core), .rst(rst_core), .start(merge_start), .pair_limit(merge_pairs),
    .publish(record_strobe),
    .count(merge_count), .bucket_count(merge_bucket_count), .bucket_count_ahead(merge_bucket_count_ahead),
    .bucket(result_bucket), .rank(result_rank),
    .half(result_half),
    .seed_addr, .seed_data,
    .accepted(merged_count), .left_out(merged_left_out), .merged);

  always_comb begin
    count_report.route_report = route_report;
    count_report.router_drops = router_drops;
    count_report.merge_start  = merge_start;
    count_report.merge_mask   = merge_mask;
    for (int e = 0; e < ENGINES; e++) count_report.engine[e] = result_counts[e];
  end

  tx_record record (
    .clk(clk_core), .rst(rst_core),
    .status_strobe, .status_slot, .rx_status_valid, .rx_status,
    .report_strobe, .report_slot, .router_drops,
    .merge_start, .merge_mask, .record_strobe, .record_slot, .event_tag, .event_buffer, .event_number,
    .event_reload, .engine_counts(result_counts),
    .merged_count, .merged_left_out, .merged,
    .tx_record_valid, .tx_record_tag, .tx_record_buffer, .tx_event_word, .tx_lane_flags, .tx_seeds);

`ifndef SYNTHESIS
  // an engine without its result at the latest merge start breaks the schedule
  always_ff @(posedge clk_core)
    if (!rst_core && merge_start)
      for (int e = 0; e < ENGINES; e++)
        if (!engine_ready[e])
          $error("core_top: engine %0d has no result at the merge start", e);
`endif

endmodule

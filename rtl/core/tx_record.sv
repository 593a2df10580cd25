// Transmit record: per-event lane flags and overflow bits, event word assembly
module tx_record import seeder_pkg::*; (
  input  logic           clk,
  input  logic           rst,

  input  logic           status_strobe,
  input  logic [1:0]     status_slot,
  input  logic           rx_status_valid,
  input  lane_status_t   rx_status [LANES_IN],

  input  logic           report_strobe,
  input  logic [1:0]     report_slot,
  input  logic [9:0]     router_drops,

  input  logic           merge_start,
  input  logic [ENGINES-1:0] merge_mask,
  input  logic           record_strobe,
  input  logic [1:0]     record_slot,
  input  slot_tag_t      event_tag    [4],
  input  prebuffer_slot_t event_buffer [4],
  input  logic [15:0]    event_number [4],
  input  logic           event_reload [4],
  input  engine_counts_t engine_counts [ENGINES],
  input  logic [5:0]     merged_count,
  input  logic [7:0]     merged_left_out,
  input  seed_word_t     merged [SEEDS_MAX],

  output logic           tx_record_valid,
  output slot_tag_t      tx_record_tag,
  output prebuffer_slot_t tx_record_buffer,
  output event_word_t    tx_event_word,
  output logic [23:0]    tx_lane_flags,
  output seed_word_t     tx_seeds [SEEDS_MAX]
);

  // per-event flags, indexed by context slot
  logic [23:0] lane_flags [4];
  logic        truncated  [4];
  logic        route_loss [4];

  always_ff @(posedge clk) begin
    if (status_strobe) begin
      logic [23:0] flags;
      logic        any_truncated;
      any_truncated = 1'b0;
      for (int l = 0; l < LANES_IN; l++) begin
        flags[l] = lane_flagged(rx_status[l]);
        if (rx_status[l] == LANE_TRUNCATED) any_truncated = 1'b1;
      end
      // no status from the receivers: every lane counts as missing
      if (!rx_status_valid) begin
        flags         = '1;
        any_truncated = 1'b0;
      end
      lane_flags[status_slot] <= flags;
      truncated[status_slot]  <= any_truncated;
    end
    if (report_strobe)
      route_loss[report_slot] <= router_drops != '0;
  end

  // Engine counters are sampled with the results at the merge start. Some
  // engines already show the next event's counts by the record cycle. An
  // engine that has not delivered by then counts as a work overflow.
  logic work_overflow, hit_overflow;
  logic engine_work_overflow, engine_hit_overflow;

  always_comb begin
    work_overflow = 1'b0;
    hit_overflow  = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!merge_mask[e]) work_overflow = 1'b1;
      else if (engine_counts[e].pair_overflow != '0 || engine_counts[e].queue_overflow != '0
          || engine_counts[e].line_overflow != '0 || engine_counts[e].store_overflow != '0)
        work_overflow = 1'b1;
      if (merge_mask[e] && (engine_counts[e].bin_overflow != '0 || engine_counts[e].middle_overflow != '0))
        hit_overflow = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (merge_start) begin
      engine_work_overflow <= work_overflow;
      engine_hit_overflow  <= hit_overflow;
    end

  // output record: the merger holds the seeds and their count until its next
  // result, everything else is taken at the record strobe
  logic [15:0] record_number;
  logic        record_work, record_hit, record_truncated, record_reload;

  always_ff @(posedge clk) begin
    if (rst) tx_record_valid <= 1'b0;
    else     tx_record_valid <= record_strobe;

    if (record_strobe) begin
      tx_record_tag    <= event_tag[record_slot];
      tx_record_buffer <= event_buffer[record_slot];
      tx_lane_flags    <= lane_flags[record_slot];
      record_number    <= event_number[record_slot];
      record_work      <= engine_work_overflow;
      record_hit       <= engine_hit_overflow || route_loss[record_slot];
      record_truncated <= truncated[record_slot];
      record_reload    <= event_reload[record_slot];
    end
  end

  always_comb begin
    tx_event_word                          = '0;
    tx_event_word[15:0]                    = record_number;
    tx_event_word[EW_SEED_COUNT_LO +: 6]   = merged_count;
    tx_event_word[EW_SEED_OVF]             = merged_left_out != '0;
    tx_event_word[EW_WORK_OVF]             = record_work;
    tx_event_word[EW_HIT_OVF]              = record_hit;
    tx_event_word[EW_TRUNCATED]            = record_truncated;
    tx_event_word[EW_RELOAD]               = record_reload;
    tx_event_word[EW_FLUSHED]              = 1'b0;
    tx_event_word[EW_LEFT_OUT_LO +: 8]     = merged_left_out;
    tx_seeds = merged;
  end

endmodule

// Increments of the core event counters, one per event and counter, taken
// from the core's per-event reports and the transmit record
module core_counts
  import seeder_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [207:0] count_report,
  input  logic        tx_record_valid,
  input  event_word_t tx_event_word,

  output logic [9:0]  increment [12]
);

  logic           route_report, merge_start;
  logic [9:0]     router_drops;
  logic [3:0]     merge_mask;
  engine_counts_t engine_counts [ENGINES];

  assign {route_report, router_drops, merge_start, merge_mask,
          engine_counts[3], engine_counts[2], engine_counts[1], engine_counts[0]} = count_report;

  // An engine left out of the merge has its counts ignored, as in the event word.
  logic [9:0] engine_sum [6];

  always_comb begin
    for (int c = 0; c < 6; c++) engine_sum[c] = '0;
    for (int e = 0; e < ENGINES; e++)
      if (merge_mask[e]) begin
        engine_sum[0] += 10'(engine_counts[e].bin_overflow);
        engine_sum[1] += 10'(engine_counts[e].middle_overflow);
        engine_sum[2] += 10'(engine_counts[e].pair_overflow);
        engine_sum[3] += 10'(engine_counts[e].queue_overflow);
        engine_sum[4] += 10'(engine_counts[e].line_overflow);
        engine_sum[5] += 10'(engine_counts[e].store_overflow);
      end
  end

  // counters 0x0010 to 0x001C without 0x0018, in register order
  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int c = 0; c < 12; c++) increment[c] <= '0;
    else begin
      increment[0] <= 10'(tx_record_valid);
      increment[1] <= route_report ? router_drops : '0;
      for (int c = 0; c < 6; c++) increment[2 + c] <= merge_start ? engine_sum[c] : '0;
      increment[8]  <= tx_record_valid ? 10'(tx_event_word[EW_LEFT_OUT_LO +: 8]) : '0;
      increment[9]  <= 10'(tx_record_valid && tx_event_word[EW_TRUNCATED]);
      increment[10] <= 10'(tx_record_valid && tx_event_word[EW_RELOAD]);
      increment[11] <= 10'(tx_record_valid && tx_event_word[EW_FLUSHED]);
    end

endmodule

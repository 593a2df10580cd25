// Increments of the core event counters, one per event and counter, taken
// from the core's per-event reports, the transmit record and the frames that
// the transmitters send flushed
module core_counts
  import seeder_pkg::*;
(
  input  logic        clk,

  input  count_report_t count_report,
  input  logic        tx_record_valid,
  input  event_word_t tx_event_word,
  input  logic        flushed_toggle,

  output logic [9:0]  increment [12]
);

  // An engine left out of the merge has its counts ignored, as in the event word.
  logic [9:0] engine_sum [6];

  always_comb begin
    for (int c = 0; c < 6; c++) engine_sum[c] = '0;
    for (int e = 0; e < ENGINES; e++)
      if (count_report.merge_mask[e]) begin
        engine_sum[0] += 10'(count_report.engine[e].bin_overflow);
        engine_sum[1] += 10'(count_report.engine[e].middle_overflow);
        engine_sum[2] += 10'(count_report.engine[e].pair_overflow);
        engine_sum[3] += 10'(count_report.engine[e].queue_overflow);
        engine_sum[4] += 10'(count_report.engine[e].line_overflow);
        engine_sum[5] += 10'(count_report.engine[e].store_overflow);
      end
  end

  // The transmitters toggle flushed_toggle at every header they send flushed.
  // Headers are at least a frame apart, so two flip-flops and an edge suffice.
  logic [2:0] flushed_sync = '0;

  always_ff @(posedge clk) flushed_sync <= {flushed_sync[1:0], flushed_toggle};

  // Counters 0x0010 to 0x001C without 0x0018, in register order. The
  // increments have no reset: the core's strobes are low in reset, and an
  // event's counts taken just before a core reset must still reach its
  // counter, which keeps its value through the reset.
  initial
    for (int c = 0; c < 12; c++) increment[c] = '0;

  always_ff @(posedge clk) begin
    increment[0]  <= 10'(tx_record_valid);
    increment[1]  <= count_report.route_report ? count_report.router_drops : '0;
    for (int c = 0; c < 6; c++) increment[2 + c] <= count_report.merge_start ? engine_sum[c] : '0;
    increment[8]  <= tx_record_valid ? 10'(tx_event_word[EW_LEFT_OUT_LO +: 8]) : '0;
    increment[9]  <= 10'(tx_record_valid && tx_event_word[EW_TRUNCATED]);
    increment[10] <= 10'(tx_record_valid && tx_event_word[EW_RELOAD]);
    increment[11] <= 10'(flushed_sync[2] ^ flushed_sync[1]);
  end

endmodule

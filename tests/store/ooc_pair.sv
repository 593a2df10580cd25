// Four seed stores and the merger placed together, so that the store addresses and the read
// data are timed between registers
module store_merger_ooc import seeder_pkg::*; #(parameter int VARIANT = 0) (
  input  logic         clk,
  input  logic         rst,
  input  logic         open,
  input  logic         close,
  input  logic [line_units(VARIANT)-1:0] seed_valid [ENGINES],
  input  engine_seed_t seed [ENGINES][line_units(VARIANT)],
  input  logic [ENGINES-1:0] ready,
  input  logic         start,
  input  logic [4:0]   pair_limit,
  input  logic         publish,
  output logic         result_valid [ENGINES],
  output logic [7:0]   result_overflow [ENGINES],
  output logic [5:0]   accepted,
  output logic [7:0]   left_out,
  output seed_word_t   merged [SEEDS_MAX]
);

  logic [6:0]   result_count [ENGINES];
  logic         result_half [ENGINES];
  logic [3:0]   result_bucket [ENGINES][STORE_MAX];
  logic [6:0]   result_rank [ENGINES][STORE_MAX];
  logic [6:0]   result_bucket_count [ENGINES][BUCKETS];
  logic         result_next [ENGINES];
  logic [6:0]   result_next_bucket_count [ENGINES][BUCKETS];
  logic [6:0]   seed_addr [ENGINES][2];
  engine_seed_t seed_data [ENGINES][2];
  logic [6:0]   count [ENGINES];
  logic [6:0]   bucket_count [ENGINES][BUCKETS], bucket_count_ahead [ENGINES][BUCKETS];

  for (genvar e = 0; e < ENGINES; e++) begin : store
    engine_seed_store #(.VARIANT(VARIANT)) unit (
      .clk, .rst, .open, .close, .seed_valid(seed_valid[e]), .seed(seed[e]),
      .result_valid(result_valid[e]), .result_count(result_count[e]), .result_half(result_half[e]),
      .result_bucket(result_bucket[e]), .result_rank(result_rank[e]),
      .result_bucket_count(result_bucket_count[e]),
      .result_next(result_next[e]), .result_next_bucket_count(result_next_bucket_count[e]),
      .result_overflow(result_overflow[e]), .seed_addr(seed_addr[e]), .seed_data(seed_data[e]));
  end

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      count[e] = ready[e] ? result_count[e] : '0;
      for (int b = 0; b < BUCKETS; b++) begin
        bucket_count[e][b]       = ready[e] ? result_bucket_count[e][b] : '0;
        bucket_count_ahead[e][b] = !ready[e] ? '0 : result_next[e] ? result_next_bucket_count[e][b] : result_bucket_count[e][b];
      end
    end

  seed_merger merger (
    .clk, .rst, .start, .pair_limit, .publish, .count, .bucket_count, .bucket_count_ahead, .bucket(result_bucket),
    .rank(result_rank), .half(result_half), .seed_addr, .seed_data, .accepted, .left_out, .merged);

endmodule

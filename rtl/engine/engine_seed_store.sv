// Seed store: keeps the first 64 seeds of an event in queue order and reports them to the
// merger. Events alternate between two halves, and a close hands the filled half to the merger,
// which reads it through two ports while the other half fills. Each half is a true dual-port block RAM pair (one per index parity
// in variant B), whose ports write while the half fills and read while it is merged. The
// buckets and per-bucket counts of the reported event are held in registers beside it.
module engine_seed_store import seeder_pkg::*; #(parameter int VARIANT = 0) (
  input  logic               clk,
  input  logic               rst,
  input  logic               open,
  input  logic               close,
  input  logic [line_units(VARIANT)-1:0] seed_valid,
  input  engine_seed_t       seed [line_units(VARIANT)],

  output logic               result_valid,
  output logic [6:0]         result_count,
  output logic               result_half,
  output logic [3:0]         result_bucket [STORE_MAX],
  output logic [6:0]         result_bucket_count [BUCKETS],
  output logic [7:0]         result_overflow,

  input  logic [6:0]         seed_addr [2],
  output engine_seed_t       seed_data [2]
);

  localparam int L     = line_units(VARIANT);
  localparam int BANKS = (L > 2) ? 2 : 1;
  localparam int ROWS  = STORE_MAX / BANKS;
  localparam int RW    = $clog2(ROWS);

  // what the merger needs of a seed: six hit IDs and the seed word below them
  typedef logic [71:0] entry_t;

  // seeds of the cycle packed to the lowest slots, in queue order
  engine_seed_t  slot_seed [L];
  logic [L-1:0]  slot_valid;

  always_comb begin
    int n;
    n = 0;
    slot_valid = '0;
    for (int j = 0; j < L; j++) slot_seed[j] = '0;
    for (int u = 0; u < L; u++)
      if (seed_valid[u]) begin
        slot_seed[n]  = seed[u];
        slot_valid[n] = 1'b1;
        n++;
      end
  end

  // fill state
  logic       fill_half;
  logic [6:0] fill_count;
  logic [7:0] fill_overflow;
  logic [3:0] fill_bucket [STORE_MAX];
  logic [6:0] fill_bucket_count [BUCKETS];

  logic [6:0] base;
  logic [6:0] slot_index [L];
  logic [L-1:0] slot_kept;

  assign base = open ? 7'd0 : fill_count;

  always_comb
    for (int j = 0; j < L; j++) begin
      slot_index[j] = base + 7'(j);
      slot_kept[j]  = slot_valid[j] && slot_index[j] < 7'(STORE_MAX);
    end

  // counts after this cycle's seeds
  logic [6:0] next_count;
  logic [7:0] next_overflow;
  logic [6:0] next_bucket_count [BUCKETS];

  always_comb begin
    int kept, dropped;
    kept = 0;
    dropped = 0;
    for (int j = 0; j < L; j++) begin
      kept    += int'(slot_kept[j]);
      dropped += int'(slot_valid[j] && !slot_kept[j]);
    end
    next_count    = base + 7'(kept);
    next_overflow = open ? 8'(dropped) : (int'(fill_overflow) + dropped > 255) ? 8'd255 : fill_overflow + 8'(dropped);
    for (int b = 0; b < BUCKETS; b++) begin
      int add;
      add = 0;
      for (int j = 0; j < L; j++) add += int'(slot_kept[j] && slot_seed[j].bucket == 4'(b));
      next_bucket_count[b] = (open ? 7'd0 : fill_bucket_count[b]) + 7'(add);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_half     <= 1'b0;
      fill_count    <= '0;
      fill_overflow <= '0;
      for (int b = 0; b < BUCKETS; b++) fill_bucket_count[b] <= '0;
    end else begin
      if (close) fill_half <= !fill_half;
      fill_count    <= next_count;
      fill_overflow <= next_overflow;
      fill_bucket_count <= next_bucket_count;
    end
    for (int j = 0; j < L; j++)
      if (slot_kept[j]) fill_bucket[slot_index[j][5:0]] <= slot_seed[j].bucket;
  end

  // result, taken with the seeds of the closing cycle
  always_ff @(posedge clk) begin
    if (rst) result_valid <= 1'b0;
    else     result_valid <= close;
    if (close) begin
      result_count        <= next_count;
      result_overflow     <= next_overflow;
      result_half         <= fill_half;
      result_bucket_count <= next_bucket_count;
      for (int i = 0; i < STORE_MAX; i++) begin
        result_bucket[i] <= fill_bucket[i];
        for (int j = 0; j < L; j++)
          if (slot_kept[j] && slot_index[j] == 7'(i)) result_bucket[i] <= slot_seed[j].bucket;
      end
    end
  end

  // Block RAM ports. Seed j of a cycle goes to bank (index mod BANKS) and port (j / BANKS),
  // which keeps each port to one write per cycle. A read port whose half or bank does not
  // match returns zero, so the banks and halves are merged by an OR.
  logic          write_half;
  logic [RW-1:0] write_row  [BANKS][2];
  logic          write_on   [BANKS][2];
  entry_t        write_data [BANKS][2];

  assign write_half = fill_half;

  always_comb
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < 2; p++) begin
        write_on[b][p]   = 1'b0;
        write_row[b][p]  = '0;
        write_data[b][p] = '0;
        for (int j = 0; j < L; j++)
          if (j / BANKS == p && int'(slot_index[j]) % BANKS == b) begin
            write_on[b][p]   = slot_kept[j];
            write_row[b][p]  = RW'(slot_index[j][5:0] / BANKS);
            write_data[b][p] = {slot_seed[j].ids, slot_seed[j].word[23:0]};
          end
      end

  entry_t read_word [2][BANKS][2];

  for (genvar h = 0; h < 2; h++) begin : half
    for (genvar b = 0; b < BANKS; b++) begin : bank
      entry_t memory [ROWS];
      logic [RW-1:0] row [2];
      logic          writing;
      logic          reading [2];

      assign writing = write_half == 1'(h);

      always_comb
        for (int p = 0; p < 2; p++) begin
          row[p]     = writing ? write_row[b][p] : RW'(seed_addr[p][5:0] / BANKS);
          reading[p] = !writing && seed_addr[p][6] == 1'(h) && int'(seed_addr[p][5:0]) % BANKS == b;
        end

      always_ff @(posedge clk) begin
        if (writing && write_on[b][0]) memory[row[0]] <= write_data[b][0];
        if (writing && write_on[b][1]) memory[row[1]] <= write_data[b][1];
        read_word[h][b][0] <= reading[0] ? memory[row[0]] : '0;
        read_word[h][b][1] <= reading[1] ? memory[row[1]] : '0;
      end
    end
  end

  // the bucket is the quality halved, which min(15, cost >> 3) and min(31, cost >> 2) agree on
  always_comb
    for (int p = 0; p < 2; p++) begin
      entry_t word;
      word = '0;
      for (int h = 0; h < 2; h++)
        for (int b = 0; b < BANKS; b++) word |= read_word[h][b][p];
      seed_data[p].ids    = word[71:24];
      seed_data[p].word   = {word[31:24], word[39:32], word[47:40], word[23:0]};
      seed_data[p].bucket = word[4:1];
    end

endmodule

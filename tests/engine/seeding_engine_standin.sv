// Stand-in for the seeding engine: plays a vector file's results back through the engine's
// ports. It checks that each event's router writes and test_space arrive as the file gives
// them, then reports the stored seeds a fixed time after test cycle 0 and serves them from one
// store half per event.
module seeding_engine import seeder_pkg::*; #(
  parameter int VARIANT = 0, parameter int ENGINE = 0, parameter string TABLE_PATH = "rtl/tables/drift_layer"
) (
  input  logic clk, rst,
  input  logic bin_open, input logic [1:0] bin_space,
  input  logic [5:0] wr_valid, input hit_id_t wr_id [6], input logic [5:0] wr_cell [6], input logic [10:0] wr_drift [6],
  input  logic test_start, input logic [1:0] test_space,
  output logic result_valid,
  output logic [6:0] result_count,
  output logic result_half,
  output logic [3:0] result_bucket [STORE_MAX],
  output engine_counts_t result_counts,
  input  logic [6:0] seed_addr [2],
  output engine_seed_t seed_data [2],
  input  logic table_we, input logic [2:0] table_layer, input logic [10:0] table_addr, input logic [4:0] table_data
);

  localparam int EVENTS = 128;
  localparam int ENTRY  = 1 + STORE_MAX;

  // playback: per event a header {hash 32, writes 16, space 2, count 7, counts 48}, then 64 seeds
  logic [127:0] playback [EVENTS * ENTRY];
  string path;
  int    latency, skip, clobber, wobble, same_half, file;

  // playback memory from tests/engine/playback.py, and the faults the self-test asks for
  initial begin
    if (!$value$plusargs("playback=%s", path))
      $fatal(1, "stand-in: no +playback file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "stand-in: cannot open playback file %s", path);
    $fclose(file);
    $readmemh(path, playback);
    if (!$value$plusargs("standin_latency=%d", latency)) latency = 45;
    if (!$value$plusargs("standin_skip=%d", skip))       skip = -1;
    if (!$value$plusargs("standin_clobber=%d", clobber)) clobber = 0;
    if (!$value$plusargs("standin_wobble=%d", wobble))   wobble = 0;
    same_half = $test$plusargs("standin_same_half");
  end

  // write count and hash per bin space, in cycle and layer order
  logic [15:0] writes [4];
  logic [31:0] hash   [4];

  always_ff @(posedge clk) begin
    logic [15:0] count;
    logic [31:0] sum;
    if (bin_open) begin
      writes[bin_space] <= '0;
      hash[bin_space]   <= '0;
    end else begin
      count = writes[bin_space];
      sum   = hash[bin_space];
      for (int layer = 0; layer < 6; layer++)
        if (wr_valid[layer]) begin
          count = count + 16'd1;
          sum   = sum * 32'd33 + {4'd0, 3'(layer), wr_id[layer], wr_cell[layer], wr_drift[layer]};
        end
      writes[bin_space] <= count;
      hash[bin_space]   <= sum;
    end
  end

  // events in flight, by the cycle of their result
  longint cycle;
  int     started;
  longint due [4];
  int     due_event [4];
  int     head, tail;
  engine_seed_t store [2][STORE_MAX];
  longint clobber_at, wobble_at;

  always_ff @(posedge clk) begin
    logic [127:0] header;
    int           event_index;
    if (rst) begin
      cycle        <= 0;
      started      <= 0;
      head         <= 0;
      tail         <= 0;
      result_valid <= 1'b0;
      result_half  <= 1'b1;
      clobber_at   <= -1;
      wobble_at    <= -1;
    end else begin
      cycle        <= cycle + 1;
      result_valid <= 1'b0;

      if (test_start) begin
        if (started >= EVENTS)
          $fatal(1, "stand-in: more than %0d events", EVENTS);
        header = playback[started * ENTRY];
        if (test_space != header[57:56] || writes[test_space] != header[73:58] || hash[test_space] != header[105:74])
          $fatal(1, "stand-in: event %0d got %0d writes (hash %08x) in space %0d, the file has %0d (hash %08x) in space %0d",
                 started, writes[test_space], hash[test_space], test_space, header[73:58], header[105:74], header[57:56]);
        due[tail % 4]       <= cycle + 1 + longint'(latency);
        due_event[tail % 4] <= started;
        tail                <= tail + 1;
        started             <= started + 1;
      end

      // the result register is loaded in the cycle before result_valid shows
      if (head != tail && due[head % 4] == cycle + 1) begin
        event_index = due_event[head % 4];
        head <= head + 1;
        if (event_index != skip) begin
          header = playback[event_index * ENTRY];
          result_valid  <= 1'b1;
          result_count  <= header[54:48];
          result_counts <= header[47:0];
          result_half   <= same_half ? 1'b0 : !result_half;
          for (int n = 0; n < STORE_MAX; n++) begin
            store[same_half ? 1'b0 : !result_half][n] <= playback[event_index * ENTRY + 1 + n][99:0];
            result_bucket[n]       <= playback[event_index * ENTRY + 1 + n][99:96];
          end
          if (clobber > 0) clobber_at <= cycle + 1 + longint'(clobber);
          if (wobble > 0)  wobble_at  <= cycle + 1 + longint'(wobble);
        end
      end

      if (cycle == clobber_at)
        store[result_half][0].word[0] <= !store[result_half][0].word[0];
      if (cycle == wobble_at)
        result_counts.store_overflow[0] <= !result_counts.store_overflow[0];
    end
  end

  always_ff @(posedge clk)
    for (int port = 0; port < 2; port++)
      seed_data[port] <= store[seed_addr[port][6]][seed_addr[port][5:0]];

endmodule

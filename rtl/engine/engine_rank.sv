// Duplicate resolver and ranker of one engine.
// Seeds are stored by queue index as they arrive, and every arrival updates the rank of
// each stored seed in (bucket, queue index) order. After the last arrival the first 16
// ranks are examined STEP at a time. A seed is accepted when none of its axial hits and at
// most one of its stereo hits is used by an accepted seed, and a used stereo hit is then
// replaced by the absent ID 255.
module engine_rank import seeder_pkg::*; #(
  parameter int VARIANT = 0,
  parameter int ENGINE  = 0,
  parameter int L       = line_units(VARIANT),
  parameter int STEP    = 2
) (
  input  logic           clk,
  input  logic           rst,

  input  logic [L-1:0]   seed_valid,
  input  logic [5:0]     seed_index [L],
  input  logic [3:0]     seed_bucket [L],
  input  hit_id_t        seed_ids [L][6],
  input  logic [21:0]    seed_fields [L],

  input  logic           go,
  output logic           load,
  output logic           done,
  output logic [4:0]     accepted_count,
  output engine_seed_t   accepted_seed [RANK_MAX],
  output logic [7:0]     rank_overflow
);

  // order keys of the stored seeds; the seeds themselves sit in one memory per line unit
  localparam int UW = (L > 1) ? $clog2(L) : 1;

  localparam int SEEDS = QUEUE_MAX;

  logic [SEEDS-1:0] stored;
  logic [3:0]    bucket [SEEDS];
  logic [5:0]    seed_rank [SEEDS];
  logic [UW-1:0] owner [SEEDS];
  logic [6:0]    seed_count;

  function automatic logic precedes(logic [3:0] bucket_a, logic [5:0] index_a, logic [3:0] bucket_b, logic [5:0] index_b);
    return {bucket_a, index_a} < {bucket_b, index_b};
  endfunction

  logic clear;

  // arrivals are compared in their first cycle and committed in the second; a seed that
  // arrives while another is being committed is compared with it directly
  logic          land_valid [L];
  logic [5:0]    land_index [L];
  logic [3:0]    land_bucket [L];
  logic [SEEDS-1:0] land_ahead [L];     // stored seeds ahead of it
  logic [SEEDS-1:0] land_behind [L];    // stored seeds behind it
  logic [L-1:0]  land_ahead_new [L];    // seeds being committed ahead of it
  logic [L-1:0]  land_ahead_group [L];  // seeds of its own cycle ahead of it
  logic [L-1:0]  land_behind_new [L];   // seeds being committed behind it
  logic          commit_valid [L];
  logic [5:0]    commit_index [L];

  always_ff @(posedge clk) begin
    for (int n = 0; n < L; n++) begin
      land_valid[n]  <= !rst && !clear && seed_valid[n];
      land_index[n]  <= seed_index[n];
      land_bucket[n] <= seed_bucket[n];
      for (int q = 0; q < SEEDS; q++) begin
        land_ahead[n][q]  <= stored[q] && precedes(bucket[q], 6'(q), seed_bucket[n], seed_index[n]);
        land_behind[n][q] <= stored[q] && precedes(seed_bucket[n], seed_index[n], bucket[q], 6'(q));
      end
      for (int m = 0; m < L; m++) begin
        land_ahead_new[n][m]   <= land_valid[m] && precedes(land_bucket[m], land_index[m], seed_bucket[n], seed_index[n]);
        land_ahead_group[n][m] <= m != n && seed_valid[m]
                                  && precedes(seed_bucket[m], seed_index[m], seed_bucket[n], seed_index[n]);
        land_behind_new[n][m] <= land_valid[m] && precedes(seed_bucket[n], seed_index[n], land_bucket[m], land_index[m]);
      end
    end
    for (int m = 0; m < L; m++) begin
      commit_valid[m] <= !rst && !clear && land_valid[m];
      commit_index[m] <= land_index[m];
    end
  end

  logic [5:0] land_rank [L];

  always_comb
    for (int n = 0; n < L; n++)
      land_rank[n] = 6'(ones(128'({land_ahead_group[n], land_ahead_new[n], land_ahead[n]})));

  always_ff @(posedge clk) begin
    if (rst || clear)
      seed_count <= '0;
    else begin
      logic [6:0] arrivals;
      arrivals = '0;
      for (int n = 0; n < L; n++)
        arrivals = arrivals + 7'(land_valid[n]);
      seed_count <= seed_count + arrivals;
    end
  end

  // one block per stored seed keeps the loops within the elaborator's unroll limit
  for (genvar q = 0; q < SEEDS; q++) begin : entries
    always_ff @(posedge clk) begin
      if (rst || clear)
        stored[q] <= 1'b0;
      else begin
        logic         arriving;
        logic [31:0]  later;
        arriving = 1'b0;
        later    = '0;
        for (int n = 0; n < L; n++) begin
          if (land_valid[n] && land_index[n] == 6'(q)) begin
            arriving     = 1'b1;
            stored[q]    <= 1'b1;
            seed_rank[q] <= land_rank[n];
            bucket[q]    <= land_bucket[n];
            owner[q]     <= UW'(n);
          end
          later[n] = land_valid[n] && land_behind[n][q];
          for (int m = 0; m < L; m++)
            later[L + L*n + m] = land_valid[n] && commit_valid[m] && commit_index[m] == 6'(q) && land_behind_new[n][m];
        end
        if (!arriving && stored[q])
          seed_rank[q] <= seed_rank[q] + 6'(ones(128'(later)));
      end
    end
  end

  // examine ranks position .. position + STEP - 1: pick the seeds, read them, compare them
  // with the accepted list and with the group ahead, then accept
  logic        picking;
  logic [4:0]  position;

  logic          pick_hit [STEP];
  logic [5:0]    pick_index [STEP];
  logic [UW-1:0] pick_owner [STEP];

  always_ff @(posedge clk) begin
    if (rst) begin
      picking  <= 1'b0;
      position <= '0;
    end else if (go) begin
      picking  <= 1'b1;
      position <= 5'(STEP);
    end else if (picking) begin
      position <= position + 5'(STEP);
      if (position == 5'(RANK_MAX - STEP))
        picking <= 1'b0;
    end

    for (int r = 0; r < STEP; r++) begin
      logic [5:0] target;
      target = 6'(go ? 5'd0 : position) + 6'(r);
      pick_hit[r]   <= 1'b0;
      pick_index[r] <= '0;
      pick_owner[r] <= '0;
      for (int q = 0; q < SEEDS; q++)
        if (stored[q] && seed_rank[q] == target) begin
          pick_hit[r]   <= go || picking;
          pick_index[r] <= 6'(q);
          pick_owner[r] <= owner[q];
        end
    end
  end

  logic          read_valid;
  logic [73:0]   pick_data [STEP][L];

  always_ff @(posedge clk)
    read_valid <= !rst && (go || picking);

  for (genvar u = 0; u < L; u++) begin : stores
    for (genvar r = 0; r < STEP; r++) begin : ports
      engine_ram #(.WIDTH(74), .DEPTH(SEEDS), .SYNC(0)) seed_store (
        .clk,
        .write_enable (seed_valid[u]),
        .write_addr   (seed_index[u]),
        .write_data   ({seed_bucket[u], seed_ids[u][0], seed_ids[u][1], seed_ids[u][2], seed_ids[u][3],
                        seed_ids[u][4], seed_ids[u][5], seed_fields[u]}),
        .read_addr    (pick_index[r]),
        .read_data    (pick_data[r][u]));
    end
  end

  logic        exam_group;
  logic        exam_valid [STEP];
  logic [3:0]  exam_bucket [STEP];
  hit_id_t     exam_ids [STEP][6];
  logic [21:0] exam_fields [STEP];

  always_ff @(posedge clk) begin
    exam_group <= !rst && read_valid;
    for (int r = 0; r < STEP; r++) begin
      logic [73:0] data;
      data = pick_data[r][pick_owner[r]];
      exam_valid[r]  <= read_valid && pick_hit[r];
      exam_bucket[r] <= data[73:70];
      for (int k = 0; k < 6; k++)
        exam_ids[r][k] <= data[69 - 8*k -: 8];
      exam_fields[r] <= data[21:0];
    end
  end

  // Accepted list. A seed ahead that lost a stereo hit is compared with its full IDs, which
  // gives the same answer because the lost hit was already used.
  logic         taken [RANK_MAX];
  logic [3:0]   taken_bucket [RANK_MAX];
  hit_id_t      taken_ids [RANK_MAX][6];
  logic [21:0]  taken_fields [RANK_MAX];
  logic [4:0]   taken_count;

  // Hits are compared by position, because a hit ID belongs to one layer. A removed stereo
  // hit is 255 and never meets a seed from the line units, whose IDs are hit IDs.
  function automatic logic [5:0] shared(hit_id_t a [6], hit_id_t b [6]);
    logic [5:0] s;
    for (int k = 0; k < 6; k++)
      s[k] = a[k] == b[k];
    return s;
  endfunction

  // conflicts, with the accepted list as it stands and with the group one step ahead
  logic        check_group;
  logic        check_valid [STEP];
  logic [3:0]  check_bucket [STEP];
  hit_id_t     check_ids [STEP][6];
  logic [21:0] check_fields [STEP];
  logic [5:0]  conflict_taken [STEP];
  logic [5:0]  conflict_ahead [STEP][STEP];
  logic [5:0]  conflict_within [STEP][STEP];
  logic        accepted_ahead [STEP];

  always_ff @(posedge clk) begin
    check_group  <= !rst && exam_group;
    check_valid  <= exam_valid;
    check_bucket <= exam_bucket;
    check_ids    <= exam_ids;
    check_fields <= exam_fields;
    for (int r = 0; r < STEP; r++) begin
      logic [5:0] hit;
      hit = '0;
      for (int n = 0; n < RANK_MAX; n++)
        if (taken[n])
          hit = hit | shared(taken_ids[n], exam_ids[r]);
      conflict_taken[r] <= hit;
      for (int e = 0; e < STEP; e++) begin
        conflict_ahead[r][e]  <= shared(check_ids[e], exam_ids[r]);
        conflict_within[r][e] <= (e < r) ? shared(exam_ids[e], exam_ids[r]) : 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || go) begin
      taken_count <= '0;
      for (int n = 0; n < RANK_MAX; n++)
        taken[n] <= 1'b0;
      for (int r = 0; r < STEP; r++)
        accepted_ahead[r] <= 1'b0;
    end else if (check_group) begin
      logic       accept [STEP];
      logic [4:0] slot;
      slot = taken_count;
      for (int r = 0; r < STEP; r++) begin
        logic [5:0] used;
        hit_id_t    ids [6];
        used = conflict_taken[r];
        for (int e = 0; e < STEP; e++) begin
          if (accepted_ahead[e])
            used = used | conflict_ahead[r][e];
          if (e < r && accept[e])
            used = used | conflict_within[r][e];
        end
        accept[r] = check_valid[r] && used[2:0] == 3'b000
                    && (used[5:3] & (used[5:3] - 3'd1)) == 3'b000;
        for (int k = 0; k < 6; k++)
          ids[k] = used[k] ? 8'd255 : check_ids[r][k];
        accepted_ahead[r] <= accept[r];
        if (accept[r]) begin
          taken[slot[3:0]]        <= 1'b1;
          taken_bucket[slot[3:0]] <= check_bucket[r];
          taken_ids[slot[3:0]]    <= ids;
          taken_fields[slot[3:0]] <= check_fields[r];
          slot = slot + 5'd1;
        end
      end
      taken_count <= slot;
    end else
      for (int r = 0; r < STEP; r++)
        accepted_ahead[r] <= 1'b0;
  end

  // results, held until the next event's
  logic finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      finishing <= 1'b0;
      done      <= 1'b0;
    end else begin
      finishing <= check_group && !exam_group;
      done      <= finishing;
    end
  end

  // valid with load
  assign rank_overflow = (seed_count > 7'(RANK_MAX)) ? 8'(seed_count - 7'(RANK_MAX)) : 8'd0;

  assign clear = finishing;
  assign load  = finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_count <= '0;
      for (int n = 0; n < RANK_MAX; n++)
        accepted_seed[n] <= '0;
    end else if (finishing) begin
      accepted_count <= taken_count;
      for (int n = 0; n < RANK_MAX; n++) begin
        engine_seed_t s;
        s = '0;
        if (taken[n]) begin
          s.bucket = taken_bucket[n];
          for (int k = 0; k < 6; k++)
            s.ids[k] = taken_ids[n][k];
          s.word = {taken_ids[n][0], taken_ids[n][1], taken_ids[n][2], taken_fields[n][21:5],
                    2'(ENGINE), taken_fields[n][4:0]};
        end
        accepted_seed[n] <= s;
      end
    end
  end

endmodule

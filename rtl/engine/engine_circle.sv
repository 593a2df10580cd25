// Circle lane: tests one pair per cycle and prepares its candidate for the queue.
// The eight drift-side combinations are tested in parallel and the two passing ones with the
// smallest |R| (lowest index on a tie) are kept as combinations 0 and 1. The stereo
// predictions of both and the layer 3 slot window over their union follow, and the candidate
// is written to the queue in the seventh cycle.
module engine_circle import seeder_pkg::*; #(
  parameter int VARIANT = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         space,

  // pair, first cycle
  input  logic               pair_valid,
  input  logic [5:0]         pair_inner_cell,
  input  logic               pair_inner_slot,
  input  logic [5:0]         pair_outer_cell,
  input  logic               pair_outer_slot,
  input  logic signed [5:0]  pair_a,
  input  logic signed [5:0]  pair_b,
  input  logic [4:0]         pair_rho,
  input  logic [5:0]         pair_cycle,

  // bin data, read one cycle after the address
  output logic [8:0]         inner_addr,
  output logic [8:0]         outer_addr,
  input  hit_id_t            inner_id,
  input  logic [4:0]         inner_d,
  input  hit_id_t            outer_id,
  input  logic [4:0]         outer_d,
  input  logic [4:0]         middle_d,
  input  hit_id_t            middle_id,

  input  logic [1:0]         stereo_valid [64],

  // circle result, visible from the fourth cycle
  output logic               found,

  // candidate, seventh cycle; combination 1 is valid with cand_two
  output logic               cand_valid,
  output logic               cand_two,
  output logic [2:0]         cand_signs [2],
  output logic signed [9:0]  cand_r [2],
  output logic signed [11:0] cand_k [2],
  output hit_id_t            cand_inner_id,
  output hit_id_t            cand_outer_id,
  output hit_id_t            cand_middle_id,
  output logic signed [6:0]  cand_low,
  output logic [7:0]         cand_low_frac [2],
  output logic signed [7:0]  cand_base1 [2],
  output logic [5:0]         cand_frac1 [2],
  output logic signed [7:0]  cand_base3 [2],
  output logic [5:0]         cand_frac3 [2],
  output logic [35:0]        cand_mask,
  output logic [5:0]         cand_cycles,
  output logic [5:0]         cand_cycle
);

  localparam logic signed [11:0] TR = 12'(tol_r(VARIANT));
  localparam logic signed [11:0] TK = 12'(tol_k(VARIANT));

  // constant product as a balanced sum of shifted terms
  function automatic logic signed [21:0] scale(int factor, logic signed [21:0] x);
    logic signed [21:0] term [16];
    int magnitude;
    magnitude = (factor < 0) ? -factor : factor;
    for (int b = 0; b < 16; b++)
      term[b] = (b < 9 && magnitude[b]) ? (x <<< b) : 22'sd0;
    for (int width = 1; width < 16; width = width * 2)
      for (int b = 0; b < 16; b = b + 2 * width)
        term[b] = term[b] + term[b + width];
    return (factor < 0) ? -term[0] : term[0];
  endfunction

  // addresses
  assign inner_addr = {space, pair_inner_cell, pair_inner_slot};
  assign outer_addr = {space, pair_outer_cell, pair_outer_slot};

  logic               c2_valid;
  logic signed [5:0]  c2_a, c2_b;
  logic [4:0]         c2_rho;
  logic [5:0]         c2_cycle;

  logic signed [11:0] c2_sum, c2_diff, c2_curve;

  always_ff @(posedge clk) begin
    c2_sum   <= 12'(64 * (pair_a + pair_b));
    c2_diff  <= 12'(64 * (pair_b - pair_a));
    c2_curve <= 12'(64 * (2 * pair_a + 4 * pair_b));
    c2_valid <= pair_valid && !rst;
    c2_a     <= pair_a;
    c2_b     <= pair_b;
    c2_rho   <= pair_rho;
    c2_cycle <= pair_cycle;
  end

  // all eight combinations
  logic               c3_valid;
  logic [7:0]         c3_pass;
  logic signed [9:0]  c3_r [8];
  logic signed [11:0] c3_k [8];
  logic [8:0]         c3_abs_r [8];
  hit_id_t            c3_inner_id, c3_outer_id, c3_middle_id;
  logic [4:0]         c3_d1, c3_d2, c3_d3, c3_rho;
  logic [5:0]         c3_cycle;

  always_ff @(posedge clk) begin
    c3_valid    <= c2_valid && !rst;
    c3_inner_id <= inner_id;
    c3_outer_id <= outer_id;
    c3_middle_id <= middle_id;
    c3_d1       <= inner_d;
    c3_d2       <= middle_d;
    c3_d3       <= outer_d;
    c3_rho      <= c2_rho;
    c3_cycle    <= c2_cycle;
    for (int index = 0; index < 8; index++) begin
      logic signed [11:0] t1, t2, t3, r, k, kc;
      t1 = index[2] ? -12'(inner_d) : 12'(inner_d);
      t2 = index[1] ? -12'(middle_d) : 12'(middle_d);
      t3 = index[0] ? -12'(outer_d) : 12'(outer_d);
      // K + 3R is formed from the drift terms directly, so no sum waits for another
      r  = (c2_sum + t1) + (t3 - (t2 <<< 1));
      k  = (c2_diff - t1) + t3;
      kc = (VARIANT != 0) ? (c2_curve + (t1 <<< 1)) + ((t3 <<< 2) - ((t2 <<< 2) + (t2 <<< 1))) : k;
      c3_r[index]     <= r[9:0];
      c3_k[index]     <= k;
      c3_abs_r[index] <= r[11] ? 9'(-r) : 9'(r);
      c3_pass[index]  <= (r >= -TR) && (r <= TR) && (kc >= -TK) && (kc <= TK);
    end
  end

  // the first two passing combinations by |R|, then index; a combination is beaten by every
  // passing one ahead of it, so the first has none ahead and the second exactly one
  logic               best_pass, second_pass;
  logic [2:0]         best_index, second_index;
  logic signed [9:0]  best_r, second_r;
  logic signed [11:0] best_k, second_k;

  always_comb begin
    logic [7:0] ahead [8];
    logic [7:0] first, second;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++)
        ahead[i][j] = c3_pass[j] && ((j < i) ? c3_abs_r[j] <= c3_abs_r[i]
                                             : (j > i) && c3_abs_r[j] < c3_abs_r[i]);
      first[i]  = c3_pass[i] && ahead[i] == 8'd0;
      second[i] = c3_pass[i] && ahead[i] != 8'd0 && (ahead[i] & (ahead[i] - 8'd1)) == 8'd0;
    end
    best_pass    = |c3_pass;
    second_pass  = |second;
    best_index   = '0;
    best_r       = '0;
    best_k       = '0;
    second_index = '0;
    second_r     = '0;
    second_k     = '0;
    for (int i = 0; i < 8; i++) begin
      if (first[i]) begin
        best_index = best_index | 3'(i);
        best_r     = best_r | c3_r[i];
        best_k     = best_k | c3_k[i];
      end
      if (second[i]) begin
        second_index = second_index | 3'(i);
        second_r     = second_r | c3_r[i];
        second_k     = second_k | c3_k[i];
      end
    end
  end

  logic               c4_valid, c4_two;
  logic [2:0]         c4_signs [2];
  logic signed [9:0]  c4_r [2];
  logic signed [11:0] c4_k [2];
  hit_id_t            c4_inner_id, c4_outer_id, c4_middle_id;
  logic [4:0]         c4_d2, c4_rho;
  logic [5:0]         c4_cycle;

  always_ff @(posedge clk) begin
    c4_valid     <= c3_valid && best_pass && !rst;
    c4_two       <= second_pass;
    c4_signs     <= '{best_index, second_index};
    c4_r         <= '{best_r, second_r};
    c4_k         <= '{best_k, second_k};
    c4_inner_id  <= c3_inner_id;
    c4_outer_id  <= c3_outer_id;
    c4_middle_id <= c3_middle_id;
    c4_d2        <= c3_d2;
    c4_rho       <= c3_rho;
    c4_cycle     <= c3_cycle;
  end

  assign found = c4_valid;

  // the shifted terms of G*K + H*R + 256*p2 are reduced with carry-save adders and one
  // carry-propagate add, a chain of adders would not fit the cycle
  function automatic logic [47:0] reduce(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [47:0] prediction(int g, int h, logic signed [11:0] k, logic signed [9:0] r,
                                             logic signed [23:0] base);
    logic [23:0] term [12];
    logic [47:0] pair;
    int n, mg, mh;
    mg = (g < 0) ? -g : g;
    mh = (h < 0) ? -h : h;
    n = 0;
    for (int i = 0; i < 12; i++)
      term[i] = '0;
    for (int b = 0; b < 9; b++) begin
      if (mg[b]) begin
        term[n] = (g < 0) ? -(24'(k) <<< b) : (24'(k) <<< b);
        n++;
      end
      if (mh[b]) begin
        term[n] = (h < 0) ? -(24'(r) <<< b) : (24'(r) <<< b);
        n++;
      end
    end
    term[n] = base;
    // Wallace rounds: 12, 8, 6, 4, 3, then 2 terms
    for (int count = 12; count > 2; count = 2 * (count / 3) + count % 3) begin
      logic [23:0] next [12];
      for (int i = 0; i < 12; i++)
        next[i] = '0;
      for (int group = 0; group < count / 3; group++) begin
        pair = reduce(term[3*group], term[3*group + 1], term[3*group + 2]);
        next[2*group]     = pair[47:24];
        next[2*group + 1] = pair[23:0];
      end
      for (int i = 0; i < count % 3; i++)
        next[2 * (count / 3) + i] = term[3 * (count / 3) + i];
      term = next;
    end
    return {term[0], term[1]};
  endfunction

  // carry-save terms in one cycle, the final additions in the next
  logic               cs_valid, cs_two;
  logic [2:0]         cs_signs [2];
  logic signed [9:0]  cs_r [2];
  logic signed [11:0] cs_k [2];
  hit_id_t            cs_inner_id, cs_outer_id, cs_middle_id;
  logic [47:0]        cs_q [2][3];
  logic [47:0]        cs_q2_low [2];
  logic [5:0]         cs_cycle;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      logic signed [13:0] p2;
      p2 = 14'(64 * c4_rho + 32) + (c4_signs[c][1] ? -14'(c4_d2) : 14'(c4_d2));
      for (int s = 0; s < 3; s++)
        cs_q[c][s] <= prediction(pred_g(s), pred_h(VARIANT, s), c4_k[c], c4_r[c], 24'(p2) <<< 8);
      // offset by 32 cells so that the window index below needs no addition
      cs_q2_low[c] <= prediction(pred_g(1), pred_h(VARIANT, 1), c4_k[c], c4_r[c],
                                 (24'(p2) - 24'(TOL_W2) + 24'd2048) <<< 8);
    end
    cs_valid     <= c4_valid && !rst;
    cs_two       <= c4_two;
    cs_signs     <= c4_signs;
    cs_r         <= c4_r;
    cs_k         <= c4_k;
    cs_inner_id  <= c4_inner_id;
    cs_outer_id  <= c4_outer_id;
    cs_middle_id <= c4_middle_id;
    cs_cycle     <= c4_cycle;
  end

  logic               c5_valid, c5_two;
  logic [2:0]         c5_signs [2];
  logic signed [9:0]  c5_r [2];
  logic signed [11:0] c5_k [2];
  hit_id_t            c5_inner_id, c5_outer_id, c5_middle_id;
  logic signed [13:0] c5_q [2][3];
  logic signed [13:0] c5_q2_low [2];
  logic [5:0]         c5_cycle;

  always_ff @(posedge clk) begin
    logic signed [23:0] sum;
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 3; s++) begin
        sum = cs_q[c][s][47:24] + cs_q[c][s][23:0];
        c5_q[c][s] <= 14'(sum >>> 8);
      end
      sum = cs_q2_low[c][47:24] + cs_q2_low[c][23:0];
      c5_q2_low[c] <= 14'(sum >>> 8);
    end
    c5_valid     <= cs_valid && !rst;
    c5_two       <= cs_two;
    c5_signs     <= cs_signs;
    c5_r         <= cs_r;
    c5_k         <= cs_k;
    c5_inner_id  <= cs_inner_id;
    c5_outer_id  <= cs_outer_id;
    c5_middle_id <= cs_middle_id;
    c5_cycle     <= cs_cycle;
  end

  // Layer 3 window over both combinations, 16 to 18 cells from the lower start. The two
  // predictions of Q2 lie at most 87 u apart, so the starts differ by at most two cells.
  logic [255:0] padded_valid;

  always_comb begin
    padded_valid = '0;
    for (int c = 0; c < 64; c++)
      padded_valid[2*(c + 24) +: 2] = stereo_valid[c];
  end

  logic signed [6:0]  c6_low;
  logic [7:0]         c6_low_frac [2];
  logic [35:0]        c6_mask;
  logic               c6_valid, c6_two;
  logic [2:0]         c6_signs [2];
  logic signed [9:0]  c6_r [2];
  logic signed [11:0] c6_k [2];
  hit_id_t            c6_inner_id, c6_outer_id, c6_middle_id;
  logic signed [13:0] c6_q [2][3];
  logic [5:0]         c6_cycle;

  always_ff @(posedge clk) begin
    logic signed [13:0] index [2];
    logic signed [13:0] low_index, high_index, shift;
    logic [35:0]        cells;
    index[0] = c5_q2_low[0] >>> 6;
    index[1] = c5_two ? (c5_q2_low[1] >>> 6) : index[0];
    low_index  = (index[1] < index[0]) ? index[1] : index[0];
    high_index = (index[1] < index[0]) ? index[0] : index[1];
    cells = '0;
    for (int c = 0; c < 18; c++)
      if (14'(c) <= 14'sd15 + high_index - low_index)
        cells[2*c +: 2] = 2'b11;
    // slots of cells -40 .. 87 with zeros outside the slice, shifted down to the window
    shift = low_index + 14'sd8;
    if (shift < 14'sd0 || shift > 14'sd100)
      c6_mask <= '0;
    else
      c6_mask <= 36'(padded_valid >> (8'(shift) * 2)) & cells;
    c6_low <= 7'(low_index - 14'sd32);
    for (int c = 0; c < 2; c++)
      c6_low_frac[c] <= {2'(index[c] - low_index), c5_q2_low[c][5:0]};
    c6_valid     <= c5_valid && !rst;
    c6_two       <= c5_two;
    c6_signs     <= c5_signs;
    c6_r         <= c5_r;
    c6_k         <= c5_k;
    c6_inner_id  <= c5_inner_id;
    c6_outer_id  <= c5_outer_id;
    c6_middle_id <= c5_middle_id;
    c6_q         <= c5_q;
    c6_cycle     <= c5_cycle;
  end

  // line unit cycles and the layer 1 and 5 cell bases
  logic signed [14:0] sum12 [2], sum23 [2];

  always_comb begin
    logic [5:0] n;
    n = 6'(ones(128'(c6_mask)));
    cand_cycles = (n == 6'd0) ? 6'd1 : n;
    for (int c = 0; c < 2; c++) begin
      sum12[c] = 15'(c6_q[c][0]) + 15'(c6_q[c][1]) - 15'(TOL_12 + 63);
      sum23[c] = 15'(c6_q[c][1]) + 15'(c6_q[c][2]) - 15'(TOL_23 + 63);
      cand_base1[c] = 8'(sum12[c] >>> 6);
      cand_frac1[c] = sum12[c][5:0];
      cand_base3[c] = 8'(sum23[c] >>> 6);
      cand_frac3[c] = sum23[c][5:0];
    end
  end

  assign cand_valid     = c6_valid;
  assign cand_two       = c6_two;
  assign cand_signs     = c6_signs;
  assign cand_r         = c6_r;
  assign cand_k         = c6_k;
  assign cand_inner_id  = c6_inner_id;
  assign cand_outer_id  = c6_outer_id;
  assign cand_middle_id = c6_middle_id;
  assign cand_low       = c6_low;
  assign cand_low_frac  = c6_low_frac;
  assign cand_mask      = c6_mask;
  assign cand_cycle     = c6_cycle;

endmodule

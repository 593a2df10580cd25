// Circle lane: tests one pair per cycle and prepares its candidate for the queue.
// All eight drift-side combinations are tested at once, and the two passing ones with the
// smallest |R| (lowest index on a tie) become combinations 0 and 1 in the fourth cycle. Their
// stereo predictions add products of the pair's drift distances with the kept signs, and the
// layer 3 window is cut from 21 cells around the middle hit. The candidate is written to the
// queue in the seventh cycle.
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

  // a passing |R| fits in R_BITS, and the order key adds a fail bit above it
  localparam int R_BITS = $clog2(tol_r(VARIANT) + 1);

  // With one H for all layers and G stepping by 128, Q1 and Q3 follow from Q2 and K
  // (variant A), so only the layer 3 sum is built.
  localparam bit LINEAR = pred_h(VARIANT, 0) == pred_h(VARIANT, 1) && pred_h(VARIANT, 2) == pred_h(VARIANT, 1)
                       && pred_g(1) - pred_g(0) == 128 && pred_g(2) - pred_g(1) == 128;

  // G*K + H*R + 256*s2*d2 = 64*(alpha*a + beta*b) + alpha*s1*d1 + beta*s3*d3 + gamma*s2*d2
  function automatic int alpha(int layer); return pred_h(VARIANT, layer) - pred_g(layer); endfunction
  function automatic int beta (int layer); return pred_h(VARIANT, layer) + pred_g(layer); endfunction
  function automatic int gamma(int layer); return 256 - 2 * pred_h(VARIANT, layer);       endfunction

  // canonical signed digits of a constant, as masks of the +1 and -1 digits
  function automatic int digits(int value, bit minus);
    int n, mask;
    n = (value < 0) ? -value : value;
    mask = 0;
    for (int b = 0; b < 16; b++) begin
      if (n % 2 != 0) begin
        if ((n % 4 == 1) != (minus != (value < 0)))
          mask = mask | (1 << b);
        n = (n % 4 == 1) ? n - 1 : n + 1;
      end
      n = n / 2;
    end
    return mask;
  endfunction

  // constant product as a balanced sum of shifted terms
  function automatic logic signed [15:0] times(int factor, logic signed [15:0] x);
    logic signed [15:0] term [16];
    int plus, minus;
    plus  = digits(factor, 1'b0);
    minus = digits(factor, 1'b1);
    for (int b = 0; b < 16; b++)
      term[b] = plus[b] ? (x <<< b) : minus[b] ? -(x <<< b) : 16'sd0;
    for (int width = 1; width < 16; width = width * 2)
      for (int b = 0; b < 16; b = b + 2 * width)
        term[b] = term[b] + term[b + width];
    return term[0];
  endfunction

  // Compares and the absolute value are written bit by bit so that they map to LUTs. The
  // operators would each become a carry chain.
  function automatic logic not_above(logic [11:0] x, logic [11:0] y);
    logic result;
    result = 1'b1;
    for (int b = 0; b < 12; b++)
      result = (x[b] == y[b]) ? result : y[b];
    return result;
  endfunction

  function automatic logic bounded(logic signed [11:0] x, logic signed [11:0] limit);
    return not_above(x ^ 12'h800, limit ^ 12'h800) && not_above((-limit) ^ 12'h800, x ^ 12'h800);
  endfunction

  function automatic logic [11:0] magnitude(logic signed [11:0] x);
    logic [11:0] result;
    logic lower;
    lower = 1'b0;
    for (int b = 0; b < 12; b++) begin
      result[b] = x[b] ^ (x[11] && lower);
      lower = lower || x[b];
    end
    return result;
  endfunction

  // addresses
  assign inner_addr = {space, pair_inner_cell, pair_inner_slot};
  assign outer_addr = {space, pair_outer_cell, pair_outer_slot};

  // pair sums, each also negated so that the combinations only add
  logic               c2_valid;
  logic signed [6:0]  c2_sum, c2_sum_neg, c2_diff, c2_diff_neg;
  logic signed [7:0]  c2_curve, c2_curve_neg;
  logic signed [5:0]  c2_a, c2_b;
  logic [4:0]         c2_rho;
  logic [5:0]         c2_cycle;

  always_ff @(posedge clk) begin
    c2_sum       <= 7'(pair_a + pair_b);
    c2_sum_neg   <= 7'(-(pair_a + pair_b));
    c2_diff      <= 7'(pair_b - pair_a);
    c2_diff_neg  <= 7'(pair_a - pair_b);
    c2_curve     <= 8'(2 * pair_a + 4 * pair_b);
    c2_curve_neg <= 8'(-(2 * pair_a + 4 * pair_b));
    c2_valid     <= pair_valid && !rst;
    c2_a         <= pair_a;
    c2_b         <= pair_b;
    c2_rho       <= pair_rho;
    c2_cycle     <= pair_cycle;
  end

  // All eight combinations, reduced to an order key each. With q = [s1 == s3] and
  // w = [s1 == s2], R = 64*(a+b) + s1*Z(q,w) and K = 64*(b-a) - s1*F(q), and for variant B
  // K + 3R = 64*(2a+4b) + 2*s1*V(q,w). The tests are symmetric, so each combination adds
  // or subtracts the 64-multiple on the high bits of one of four shared terms.
  logic               c3_valid;
  logic [R_BITS:0]    c3_key [8];
  hit_id_t            c3_inner_id, c3_outer_id, c3_middle_id;
  logic [4:0]         c3_d1, c3_d2, c3_d3, c3_rho;
  logic signed [6:0]  c3_sum, c3_diff;
  logic signed [5:0]  c3_a, c3_b;
  logic [5:0]         c3_cycle;

  always_ff @(posedge clk) begin
    logic signed [7:0] outer_sum, outer_diff, middle2, middle2_neg;
    logic signed [9:0] outer2_sum, outer2_diff, middle3, middle3_neg;
    logic signed [7:0] z [2][2];
    logic signed [9:0] v [2][2];
    outer_sum   = 8'(inner_d) + 8'(outer_d);
    outer_diff  = 8'(inner_d) - 8'(outer_d);
    middle2     = 8'(middle_d) <<< 1;
    middle2_neg = -(8'(middle_d) <<< 1);
    outer2_sum  = 10'(inner_d) + (10'(outer_d) <<< 1);
    outer2_diff = 10'(inner_d) - (10'(outer_d) <<< 1);
    middle3     = 10'(middle_d) + (10'(middle_d) <<< 1);
    middle3_neg = -middle3;
    for (int q = 0; q < 2; q++)
      for (int w = 0; w < 2; w++) begin
        z[q][w] = (q ? outer_sum : outer_diff) + (w ? middle2_neg : middle2);
        v[q][w] = (q ? outer2_sum : outer2_diff) + (w ? middle3_neg : middle3);
      end

    for (int index = 0; index < 8; index++) begin
      logic               n1, q, w, pass;
      logic signed [7:0]  f;
      logic signed [11:0] r, k, curve;
      n1 = index[2];
      q  = index[2] == index[0];
      w  = index[2] == index[1];
      f  = q ? outer_diff : outer_sum;
      r  = {6'(12'(z[q][w]) >>> 6) + 6'(n1 ? c2_sum_neg : c2_sum), z[q][w][5:0]};
      k  = {6'(12'(f) >>> 6) + 6'(n1 ? c2_diff : c2_diff_neg), f[5:0]};
      curve = {7'(12'(v[q][w]) >>> 5) + 7'(n1 ? c2_curve_neg : c2_curve), v[q][w][4:0]};
      pass = bounded(r, TR) && ((VARIANT != 0) ? bounded(curve, TK / 2) : bounded(k, TK));
      c3_key[index] <= pass ? {1'b0, R_BITS'(magnitude(r))} : '1;
    end

    c3_valid     <= c2_valid && !rst;
    c3_inner_id  <= inner_id;
    c3_outer_id  <= outer_id;
    c3_middle_id <= middle_id;
    c3_d1        <= inner_d;
    c3_d2        <= middle_d;
    c3_d3        <= outer_d;
    c3_sum       <= c2_sum;
    c3_a         <= c2_a;
    c3_b         <= c2_b;
    c3_diff      <= c2_diff;
    c3_rho       <= c2_rho;
    c3_cycle     <= c2_cycle;
  end

  // The first two passing combinations by key, which orders by |R| and puts failing ones
  // last. A combination is beaten by every passing one ahead of it in the order, so the
  // first has none ahead and the second exactly one. The 28 compares are registered, and
  // the count of those ahead is taken a cycle later.
  logic [7:0] ahead [8];

  always_comb
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        ahead[i][j] = (j < i) && not_above(12'(c3_key[j]), 12'(c3_key[i]));

  logic               c4_valid;
  logic [7:0]         c4_ahead [8];
  logic [7:0]         c4_pass;
  hit_id_t            c4_inner_id, c4_outer_id, c4_middle_id;
  logic [4:0]         c4_d1, c4_d2, c4_d3, c4_rho;
  logic signed [6:0]  c4_sum, c4_diff;
  logic signed [5:0]  c4_a, c4_b;
  logic [5:0]         c4_cycle;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      c4_pass[i] <= !c3_key[i][R_BITS];
    c4_valid     <= c3_valid && !(&{c3_key[0][R_BITS], c3_key[1][R_BITS], c3_key[2][R_BITS], c3_key[3][R_BITS],
                                   c3_key[4][R_BITS], c3_key[5][R_BITS], c3_key[6][R_BITS], c3_key[7][R_BITS]})
                    && !rst;
    c4_ahead     <= ahead;
    c4_inner_id  <= c3_inner_id;
    c4_outer_id  <= c3_outer_id;
    c4_middle_id <= c3_middle_id;
    c4_d1        <= c3_d1;
    c4_d2        <= c3_d2;
    c4_d3        <= c3_d3;
    c4_sum       <= c3_sum;
    c4_diff      <= c3_diff;
    c4_a         <= c3_a;
    c4_b         <= c3_b;
    c4_rho       <= c3_rho;
    c4_cycle     <= c3_cycle;
  end

  assign found = c4_valid;

  // Signs of the kept combinations, and the products of the pair per stereo layer. The cell
  // part also carries 256*rho and a constant OFFSET, so that each sum below comes out as
  // Q - 32 + OFFSET. Layer 3 is moved down by 7 cells, which makes its cell index the window
  // start that cand_low reports, and layers 1 and 5 take the rest of the base constants, so
  // that a base is the sum of two predictions.
  localparam int OFFSET [3] = '{64 - TOL_12 - 63 + 7 * 64, -7 * 64, 64 - TOL_23 - 63 + 7 * 64};

  // base constants of variant A, where both bases come from the layer 3 sum and K
  localparam int LINEAR_12 = 2 * 7 * 64 + 64 - TOL_12 - 63;
  localparam int LINEAR_23 = 2 * 7 * 64 + 64 - TOL_23 - 63;

  function automatic logic [2:0] encode(logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++)
      if (one_hot[i])
        index = index | 3'(i);
    return index;
  endfunction

  logic               cs_valid, cs_two;
  logic [2:0]         cs_signs [2];
  hit_id_t            cs_inner_id, cs_outer_id, cs_middle_id;
  logic [4:0]         cs_d1, cs_d2, cs_d3, cs_rho;
  logic signed [6:0]  cs_sum, cs_diff;
  logic [5:0]         cs_cycle;
  logic signed [15:0] cs_cell_part [3];
  logic signed [15:0] cs_inner_part [3], cs_middle_part [3], cs_outer_part [3];

  always_ff @(posedge clk) begin
    logic [7:0] first, second;
    for (int i = 0; i < 8; i++) begin
      logic seen, many;
      seen = 1'b0;
      many = 1'b0;
      for (int j = 0; j < 8; j++) begin
        logic beaten;
        beaten = (j < i) ? c4_ahead[i][j] : (j > i) && !c4_ahead[j][i];
        many = many || (seen && beaten);
        seen = seen || beaten;
      end
      first[i]  = c4_pass[i] && !seen;
      second[i] = c4_pass[i] && seen && !many;
    end
    cs_two      <= |second;
    cs_signs[0] <= encode(first);
    cs_signs[1] <= encode(second);

    for (int s = 0; s < 3; s++) begin
      cs_cell_part[s]   <= times(alpha(s), 16'(c4_a)) + times(beta(s), 16'(c4_b))
                         + 16'({c4_rho, 8'd0}) + 16'(4 * OFFSET[s]);
      cs_inner_part[s]  <= times(alpha(s), 16'(c4_d1));
      cs_middle_part[s] <= times(gamma(s), 16'(c4_d2));
      cs_outer_part[s]  <= times(beta(s), 16'(c4_d3));
    end
    cs_valid     <= c4_valid && !rst;
    cs_inner_id  <= c4_inner_id;
    cs_outer_id  <= c4_outer_id;
    cs_middle_id <= c4_middle_id;
    cs_d1        <= c4_d1;
    cs_d2        <= c4_d2;
    cs_d3        <= c4_d3;
    cs_sum       <= c4_sum;
    cs_diff      <= c4_diff;
    cs_rho       <= c4_rho;
    cs_cycle     <= c4_cycle;
  end

  // R, K and the prediction sums U of the two kept combinations, U / 256 = Q - 32 + OFFSET.
  // A negative term enters as its complement plus one, so no term needs its own adder.
  // Q2 - 480 lies 9 to 6 cells below the middle hit's cell for every passing combination
  // (|13*K + H*R| < 14,000 and |d2| < 32). The window is therefore cut from the 21 cells
  // from rho - 9 on, which never reach the edge of the slice.
  logic               c5_valid, c5_two;
  logic [2:0]         c5_signs [2];
  logic signed [9:0]  c5_r [2];
  logic signed [11:0] c5_k [2];
  logic signed [12:0] c5_u [2][3];
  logic               c5_half [2];
  logic [41:0]        c5_window;
  hit_id_t            c5_inner_id, c5_outer_id, c5_middle_id;
  logic [4:0]         c5_rho, c5_d2;
  logic [5:0]         c5_cycle;

  always_ff @(posedge clk) begin
    logic [127:0] flat;
    logic [103:0] cut;
    for (int c = 0; c < 64; c++)
      flat[2*c +: 2] = stereo_valid[c];
    cut = flat[117:14];
    for (int b = 4; b >= 0; b--)
      if (cs_rho[b])
        cut = cut >> (2 << b);
    c5_window <= cut[41:0];

    for (int c = 0; c < 2; c++) begin
      logic               used, n1, n2, n3;
      logic [11:0]        e1, e3, e2;
      logic [21:0]        sum;
      logic [1:0]         ones_in;
      used = (c == 0) || cs_two;
      n1 = cs_signs[c][2];
      n2 = cs_signs[c][1];
      n3 = cs_signs[c][0];
      e1 = 12'(cs_d1) ^ {12{n1}};
      e2 = 12'(cs_d2) ^ {12{n2}};
      e3 = 12'(cs_d3) ^ {12{n3}};
      ones_in = 2'(n1) + 2'(n2) + 2'(n3);
      c5_r[c] <= used ? 10'({cs_sum[5:0], 6'(3'(n1) + 3'(n3) + 3'(2 * !n2))} + e1 + e3 + (~e2 << 1)) : '0;
      c5_k[c] <= used ? {cs_diff[5:0], 6'(2'(n3) + 2'(!n1))} + e3 + ~e1 : '0;
      for (int s = 0; s < 3; s++) begin
        sum = {16'(cs_cell_part[s]), 4'd0, ones_in} + (22'(cs_inner_part[s]) ^ {22{n1}})
            + (22'(cs_outer_part[s]) ^ {22{n3}}) + (22'(cs_middle_part[s]) ^ {22{n2}});
        c5_u[c][s] <= 13'(sum >> 8);
        if (s == 1)
          c5_half[c] <= sum[7];
      end
    end

    c5_valid     <= cs_valid && !rst;
    c5_two       <= cs_two;
    c5_signs     <= cs_signs;
    c5_inner_id  <= cs_inner_id;
    c5_outer_id  <= cs_outer_id;
    c5_middle_id <= cs_middle_id;
    c5_rho       <= cs_rho;
    c5_d2        <= cs_d2;
    c5_cycle     <= cs_cycle;
  end

  // Layer 1 and 5 bases, and the layer 3 window over both combinations, 16 to 18 cells from
  // the lower start. Combination 1 of a candidate without a second one has R = K = 0 and no
  // signs, and its predictions are the middle hit's position.
  logic signed [6:0]  c6_low;
  logic [7:0]         c6_low_frac [2];
  logic [35:0]        c6_mask;
  logic               c6_valid, c6_two;
  logic [2:0]         c6_signs [2];
  logic signed [9:0]  c6_r [2];
  logic signed [11:0] c6_k [2];
  logic [13:0]        c6_sum12 [2], c6_sum23 [2];
  hit_id_t            c6_inner_id, c6_outer_id, c6_middle_id;
  logic [5:0]         c6_cycle;

  always_ff @(posedge clk) begin
    logic [6:0]        start [2];
    logic [5:0]        frac [2];
    logic signed [2:0] apart;
    logic [1:0]        spread;
    logic              second_low;
    logic [35:0]       cells;

    for (int c = 0; c < 2; c++) begin
      logic signed [12:0] u [3];
      logic               half;
      for (int s = 0; s < 3; s++)
        u[s] = (c == 0 || c5_two) ? c5_u[c][s] : 13'(64 * c5_rho + OFFSET[s] + c5_d2);
      half = (c == 0 || c5_two) && c5_half[c];
      if (LINEAR) begin
        // Q1 = Q2 + floor((half - K) / 2), Q3 = Q2 + floor((K + half) / 2), half = U mod 256 >= 128
        logic [12:0] low, high;
        low  = ~13'(c5_k[c]) + 13'(LINEAR_12 * 2 + 1) + 13'(half);
        high = 13'(c5_k[c]) + 13'(LINEAR_23 * 2) + 13'(half);
        c6_sum12[c] <= {u[1], 1'b0} + 14'(signed'(low) >>> 1);
        c6_sum23[c] <= {u[1], 1'b0} + 14'(signed'(high) >>> 1);
      end else begin
        c6_sum12[c] <= 14'(u[0] + u[1]);
        c6_sum23[c] <= 14'(u[1] + u[2]);
      end
      start[c] = 7'(u[1] >>> 6);
      frac[c]  = u[1][5:0];
    end

    if (!c5_two)
      start[1] = start[0];
    apart      = 3'(start[1] - start[0]);
    second_low = apart < 0;
    spread     = second_low ? 2'(-apart) : 2'(apart);
    cells = {4'b0000, 32'hffff_ffff};
    if (spread >= 2'd1)
      cells[33:32] = 2'b11;
    if (spread >= 2'd2)
      cells[35:34] = 2'b11;
    c6_mask <= 36'(c5_window >> {2'((second_low ? start[1][1:0] : start[0][1:0]) - c5_rho[1:0] + 2'd1), 1'b0})
             & cells;
    c6_low  <= second_low ? start[1] : start[0];
    c6_low_frac[0] <= {second_low ? spread : 2'd0, frac[0]};
    c6_low_frac[1] <= {second_low ? 2'd0 : spread, frac[1]};

    c6_valid     <= c5_valid && !rst;
    c6_two       <= c5_two;
    c6_signs     <= c5_signs;
    c6_r         <= c5_r;
    c6_k         <= c5_k;
    c6_inner_id  <= c5_inner_id;
    c6_outer_id  <= c5_outer_id;
    c6_middle_id <= c5_middle_id;
    c6_cycle     <= c5_cycle;
  end

  // line unit cycles and the layer 1 and 5 cell bases
  always_comb begin
    logic [5:0] n;
    n = 6'(ones(128'(c6_mask)));
    cand_cycles = (n == 6'd0) ? 6'd1 : n;
    for (int c = 0; c < 2; c++) begin
      cand_base1[c] = 8'(c6_sum12[c] >> 6);
      cand_frac1[c] = c6_sum12[c][5:0];
      cand_base3[c] = 8'(c6_sum23[c] >> 6);
      cand_frac3[c] = c6_sum23[c][5:0];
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

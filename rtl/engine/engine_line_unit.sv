// Line unit: the line test of one candidate per cycle on the stereo bit arrays.
// We predict the three stereo positions, cut a window of each bit array around them and take
// the coincidence with the smallest (|dj3|, |dj1|), then the lowest j. The slots of the three
// chosen bins give the exact E12, E23 and M, and a candidate that passes T_L, T12 and T23
// leaves as a seed with its cost, bucket and seed word, LINE_LATENCY cycles after its start.
module engine_line_unit import seeder_pkg::*; #(
  parameter int VARIANT = 0,
  parameter int ENGINE  = 0
) (
  input  logic            clk,
  input  logic            rst,

  // candidate starting in the next cycle, combinational from the queue
  input  logic            take,
  input  step_candidate_t cand,

  // arrays of layers 1, 3 and 5, held for the event; slot reads with data a cycle later
  input  logic [255:0]    occupied [3],
  output logic [5:0]      slot_cell [3],
  input  hit_id_t         slot_id [3][2],
  input  logic [4:0]      slot_d [3][2],

  output logic            seed_valid,
  output engine_seed_t    seed
);

  localparam int CR    = cost_r(VARIANT);
  localparam int SPAN  = TOL_W2 / 16;
  localparam int J     = 2 * SPAN + 1;
  localparam int WIDTH [3] = '{J + 4, J, J + 2};
  localparam int REACH [3] = '{SPAN + 2, SPAN, SPAN + 1};

  typedef logic signed [21:0] wide_t;

  typedef struct packed {
    hit_id_t    inner;
    hit_id_t    middle;
    hit_id_t    outer;
    logic [2:0] signs;
    logic [5:0] r_cost;
  } tag_t;

  function automatic wide_t [1:0] csa(wide_t a, wide_t b, wide_t c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) <<< 1};
  endfunction

  function automatic wide_t sum3(wide_t a, wide_t b, wide_t c);
    wide_t [1:0] level;
    level = csa(a, b, c);
    return level[1] + level[0];
  endfunction

  function automatic wide_t sum4(wide_t a, wide_t b, wide_t c, wide_t d);
    wide_t [1:0] first, second;
    first  = csa(a, b, c);
    second = csa(first[1], first[0], d);
    return second[1] + second[0];
  endfunction

  function automatic wide_t sum5(wide_t a, wide_t b, wide_t c, wide_t d, wide_t e);
    wide_t [1:0] first, second, third;
    first  = csa(a, b, c);
    second = csa(first[1], first[0], d);
    third  = csa(second[1], second[0], e);
    return third[1] + third[0];
  endfunction

  function automatic wide_t sum6(wide_t a, wide_t b, wide_t c, wide_t d, wide_t e, wide_t f);
    wide_t [1:0] left, right, second, third;
    left   = csa(a, b, c);
    right  = csa(d, e, f);
    second = csa(left[1], left[0], right[1]);
    third  = csa(second[1], second[0], right[0]);
    return third[1] + third[0];
  endfunction

  // ---------------------------------------------------------------------------------------
  // first partial sums of the predictions
  //
  // Q_s + 1024 = (256 * p2' + G_s * K + H_s * R) >>> 8 with p2' = 64 * (rho + 16) + 32 +- d,
  // so that Q_s + 1024 lies in 414 to 3682 and its bits 11:4 are the bin plus 64. G_s is
  // 13 + {-128, 0, 128}, which lets the layers share the 13 K terms.

  logic        e_valid;
  tag_t        e_tag;
  wide_t       e_base, e_k5, e_k128, e_minus_k128, e_r1, e_r [4];

  always_ff @(posedge clk) begin
    logic [5:0]         low;
    logic signed [11:0] k;
    logic signed [9:0]  r;
    logic [9:0]         magnitude;
    k = cand.k;
    r = cand.r;
    low = cand.signs[1] ? 6'd32 - 6'(cand.middle_d) : 6'd32 + 6'(cand.middle_d);
    magnitude = r[9] ? 10'(-r) : 10'(r);

    e_valid      <= !rst && take;
    e_tag        <= '{inner: cand.inner_id, middle: cand.middle_id, outer: cand.outer_id,
                      signs: cand.signs, r_cost: 6'((magnitude << $clog2(CR)) >> 2)};
    e_base       <= wide_t'({6'(cand.middle_rho) + 6'd16, low, 8'b0}) + (wide_t'(k) <<< 3);
    e_k5         <= (wide_t'(k) <<< 2) + wide_t'(k);
    e_k128       <= wide_t'(k) <<< 7;
    e_minus_k128 <= -(wide_t'(k) <<< 7);
    e_r1         <= wide_t'(r);
    // A: 85 R = 80 R + 5 R; B: 93 R = 80 R + 12 R + R, 5 R, 148 R = 144 R + 4 R
    e_r[0] <= (wide_t'(r) <<< 6) + (wide_t'(r) <<< 4);
    e_r[1] <= (wide_t'(r) <<< 2) + wide_t'(r);
    e_r[2] <= (wide_t'(r) <<< 3) + (wide_t'(r) <<< 2);
    e_r[3] <= (wide_t'(r) <<< 7) + (wide_t'(r) <<< 4);
  end

  // ---------------------------------------------------------------------------------------
  // predictions, index 0, 1, 2 for layers 1, 3, 5

  logic        s1_valid;
  tag_t        s1_tag;
  logic [7:0]  s1_start [3];
  logic [3:0]  s1_frac [3];

  always_ff @(posedge clk) begin
    wide_t sum [3];
    if (VARIANT == 0) begin
      sum[0] = sum5(e_base, e_k5, e_r[0], e_r[1], e_minus_k128);
      sum[1] = sum4(e_base, e_k5, e_r[0], e_r[1]);
      sum[2] = sum5(e_base, e_k5, e_r[0], e_r[1], e_k128);
    end else begin
      sum[0] = sum6(e_base, e_k5, e_r[0], e_r[2], e_r1, e_minus_k128);
      sum[1] = sum3(e_base, e_k5, e_r[1]);
      sum[2] = sum5(e_base, e_k5, e_r[3], e_r1 <<< 2, e_k128);
    end
    for (int layer = 0; layer < 3; layer++) begin
      s1_start[layer] <= sum[layer][19:12];
      s1_frac[layer]  <= sum[layer][11:8];
    end
    s1_valid <= !rst && e_valid;
    s1_tag   <= e_tag;
  end

  // ---------------------------------------------------------------------------------------
  // windows, and the parts of the exact values that need only the predictions
  //
  // Window bit i of layer s is bin b_s - REACH_s + i. At t = j + 30 the coincidence reads
  // layer 3 bit t, layer 5 bit 61 - t + dj3 and layer 1 bit 62 - t + dj1.

  logic [WIDTH[0]-1:0] s2_window1;
  logic [WIDTH[1]-1:0] s2_window3;
  logic [WIDTH[2]-1:0] s2_window5;

  engine_line_window #(.WIDTH(WIDTH[0]), .LOW(REACH[0])) window1 (
    .clk, .array (occupied[0]), .start (s1_start[0]), .window (s2_window1));
  engine_line_window #(.WIDTH(WIDTH[1]), .LOW(REACH[1])) window3 (
    .clk, .array (occupied[1]), .start (s1_start[1]), .window (s2_window3));
  engine_line_window #(.WIDTH(WIDTH[2]), .LOW(REACH[2])) window5 (
    .clk, .array (occupied[2]), .start (s1_start[2]), .window (s2_window5));

  // Array index of a chosen bin: layer 3 at base3 + t, layers 5 and 1 at base - t, with
  // the base of each dj taken here. E12 = 16 dj1 + off1 + off3 - f1 - f3 and E23 likewise,
  // because j cancels; M = 21 E12 + 41 E23 keeps its f part apart.
  typedef struct packed {
    logic [7:0]         base3;
    logic [2:0][7:0]    base5;         // dj3 = -1, 0, 1
    logic [4:0][7:0]    base1;         // dj1 = -2 .. 2
    logic signed [5:0]  f12, f23;      // -f1 - f3, -f3 - f5
    logic signed [11:0] fm;            // 21 * f12 + 41 * f23
    logic [3:0]         frac3;
  } place_t;

  logic   s2_valid;
  tag_t   s2_tag;
  place_t s2_place;

  always_ff @(posedge clk) begin
    logic signed [5:0] f12, f23;
    f12 = -6'(s1_frac[0]) - 6'(s1_frac[1]);
    f23 = -6'(s1_frac[1]) - 6'(s1_frac[2]);
    s2_place.base3 <= s1_start[1] - 8'(REACH[1]);
    for (int dj = -1; dj <= 1; dj++)
      s2_place.base5[dj + 1] <= s1_start[2] + 8'(J - REACH[2] + dj);
    for (int dj = -2; dj <= 2; dj++)
      s2_place.base1[dj + 2] <= s1_start[0] + 8'(J + 1 - REACH[0] + dj);
    s2_place.f12   <= f12;
    s2_place.f23   <= f23;
    s2_place.fm    <= ((12'(f12) <<< 4) + (12'(f12) <<< 2) + 12'(f12))
                    + ((12'(f23) <<< 5) + (12'(f23) <<< 3) + 12'(f23));
    s2_place.frac3 <= s1_frac[1];
    s2_valid <= !rst && s1_valid;
    s2_tag   <= s1_tag;
  end

  // ---------------------------------------------------------------------------------------
  // coincidences by class (|dj3|, |dj1|), the best class and its hits

  logic         s3_valid, s3_found, s3_far3;
  logic [1:0]   s3_far1;
  logic [63:0]  s3_hits, s3_low5, s3_low1;
  tag_t         s3_tag;
  place_t       s3_place;

  always_ff @(posedge clk) begin
    logic [J-1:0] near3 [2], near1 [3], hits [6], low1 [2], low5;
    logic [5:0]   any;
    logic [2:0]   best;
    for (int t = 0; t < J; t++) begin
      near3[0][t] = s2_window3[t] && s2_window5[J - t];
      near3[1][t] = s2_window3[t] && (s2_window5[J - 1 - t] || s2_window5[J + 1 - t]);
      near1[0][t] = s2_window1[J + 1 - t];
      near1[1][t] = s2_window1[J - t] || s2_window1[J + 2 - t];
      near1[2][t] = s2_window1[J - 1 - t] || s2_window1[J + 3 - t];
      low5[t]     = s2_window5[J - 1 - t];
      low1[0][t]  = s2_window1[J - t];
      low1[1][t]  = s2_window1[J - 1 - t];
    end
    for (int class_number = 0; class_number < 6; class_number++) begin
      hits[class_number] = near3[class_number / 3] & near1[class_number % 3];
      any[class_number]  = |hits[class_number];
    end
    best = 3'd0;
    for (int class_number = 5; class_number >= 0; class_number--)
      if (any[class_number])
        best = 3'(class_number);

    s3_found <= |any;
    s3_far3  <= best >= 3'd3;
    s3_far1  <= 2'(best % 3);
    s3_hits  <= 64'(hits[best]);
    s3_low5  <= 64'(low5);
    s3_low1  <= 64'((best % 3 == 2) ? low1[1] : low1[0]);
    s3_place <= s2_place;
    s3_valid <= !rst && s2_valid;
    s3_tag   <= s2_tag;
  end

  // ---------------------------------------------------------------------------------------
  // lowest t of the best class, as a tree that carries the near side of layers 5 and 1,
  // and the slot reads of the three bins

  typedef struct packed {
    logic       any;
    logic [5:0] index;
    logic       low5;
    logic       low1;
  } first_t;

  function automatic first_t lowest(logic [63:0] hits, logic [63:0] low5, logic [63:0] low1);
    first_t node [64];
    for (int t = 0; t < 64; t++)
      node[t] = '{any: hits[t], index: '0, low5: low5[t], low1: low1[t]};
    for (int level = 0; level < 6; level++)
      for (int t = 0; t < (64 >> (level + 1)); t++) begin
        first_t left, right, chosen;
        left   = node[2 * t];
        right  = node[2 * t + 1];
        chosen = left.any ? left : right;
        chosen.any = left.any || right.any;
        chosen.index[level] = !left.any;
        node[t] = chosen;
      end
    return node[0];
  endfunction

  logic              s4_valid, s4_found;
  tag_t              s4_tag;
  logic [1:0]        s4_quarter [3];
  logic [5:0]        s4_t;
  logic signed [2:0] s4_dj1;
  logic signed [1:0] s4_dj3;
  place_t            s4_place;
  logic [7:0]        bin [3];
  first_t            first;
  logic signed [2:0] dj1;
  logic signed [1:0] dj3;

  always_comb begin
    first = lowest(s3_hits, s3_low5, s3_low1);
    dj3 = !s3_far3 ? 2'sd0 : first.low5 ? -2'sd1 : 2'sd1;
    dj1 = (s3_far1 == 2'd0) ? 3'sd0 : first.low1 ? -3'(s3_far1) : 3'(s3_far1);
    bin[0] = s3_place.base1[3'(int'(dj1) + 2)] - 8'(first.index);
    bin[1] = s3_place.base3 + 8'(first.index);
    bin[2] = s3_place.base5[2'(int'(dj3) + 1)] - 8'(first.index);
    for (int layer = 0; layer < 3; layer++)
      slot_cell[layer] = bin[layer][7:2];
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 3; layer++)
      s4_quarter[layer] <= bin[layer][1:0];
    s4_t     <= first.index;
    s4_dj1   <= dj1;
    s4_dj3   <= dj3;
    s4_found <= s3_found;
    s4_place <= s3_place;
    s4_valid <= !rst && s3_valid;
    s4_tag   <= s3_tag;
  end

  // ---------------------------------------------------------------------------------------
  // slots read: the bin's solution is slot 0's if it has one there, else slot 1's, and its
  // place in the bin is all that the exact values need

  function automatic logic has_solution(logic [4:0] d, logic [1:0] quarter);
    case (quarter)
      2'd3:    return d[4];
      2'd2:    return !d[4];
      2'd1:    return d != 5'd0 && d <= 5'd16;
      default: return d > 5'd16;
    endcase
  endfunction

  function automatic logic [3:0] offset_of(logic [4:0] d0, logic [4:0] d1, logic [1:0] quarter);
    logic [3:0] offset;
    offset = has_solution(d0, quarter) ? d0[3:0] : d1[3:0];
    return quarter[1] ? offset : -offset;
  endfunction

  // 336 dj1 + 656 dj3, the dj part of 21 E12 + 41 E23
  function automatic logic signed [12:0] dj_m(logic signed [2:0] step1, logic signed [1:0] step3);
    return (13'(step1) <<< 8) + (13'(step1) <<< 6) + (13'(step1) <<< 4)
         + (13'(step3) <<< 9) + (13'(step3) <<< 7) + (13'(step3) <<< 4);
  endfunction

  logic               s5_valid, s5_found;
  tag_t               s5_tag;
  hit_id_t            s5_ids [3];
  logic [3:0]         s5_offset [3];
  logic [9:0]         s5_m_offset [3];   // 21 off1, 62 off3, 41 off5
  logic signed [6:0]  s5_c12, s5_c23;
  logic signed [12:0] s5_mc;
  logic signed [9:0]  s5_w2_base;

  always_ff @(posedge clk) begin
    logic [3:0] offset [3];
    for (int layer = 0; layer < 3; layer++) begin
      offset[layer]     = offset_of(slot_d[layer][0], slot_d[layer][1], s4_quarter[layer]);
      s5_offset[layer] <= offset[layer];
      s5_ids[layer]    <= has_solution(slot_d[layer][0], s4_quarter[layer]) ? slot_id[layer][0] : slot_id[layer][1];
    end
    s5_m_offset[0] <= (10'(offset[0]) << 4) + (10'(offset[0]) << 2) + 10'(offset[0]);
    s5_m_offset[1] <= (10'(offset[1]) << 6) - (10'(offset[1]) << 1);
    s5_m_offset[2] <= (10'(offset[2]) << 5) + (10'(offset[2]) << 3) + 10'(offset[2]);
    s5_c12     <= 7'(s4_place.f12) + (7'(s4_dj1) <<< 4);
    s5_c23     <= 7'(s4_place.f23) + (7'(s4_dj3) <<< 4);
    s5_mc      <= 13'(s4_place.fm) + dj_m(s4_dj1, s4_dj3);
    s5_w2_base <= ((10'(s4_t) - 10'(SPAN)) << 4) - 10'(s4_place.frac3);
    s5_found   <= s4_found;
    s5_valid   <= !rst && s4_valid;
    s5_tag     <= s4_tag;
  end

  // ---------------------------------------------------------------------------------------
  // exact values, the three bounds, cost, bucket and seed word

  always_ff @(posedge clk) begin
    logic signed [13:0] m;
    logic signed [7:0]  e12, e23;
    logic [12:0]        m_magnitude;
    logic [6:0]         e12_magnitude, e23_magnitude;
    logic [9:0]         cost;
    logic signed [9:0]  w2;
    logic               pass;
    logic [4:0]         quality;
    m   = 14'(s5_mc) + 14'(s5_m_offset[0]) + 14'(s5_m_offset[1]) + 14'(s5_m_offset[2]);
    e12 = 8'(s5_c12) + 8'(s5_offset[0]) + 8'(s5_offset[1]);
    e23 = 8'(s5_c23) + 8'(s5_offset[1]) + 8'(s5_offset[2]);
    w2  = s5_w2_base + 10'(s5_offset[1]);
    m_magnitude   = 13'(m[13] ? -m : m);
    e12_magnitude = 7'(e12[7] ? -e12 : e12);
    e23_magnitude = 7'(e23[7] ? -e23 : e23);
    pass = s5_found && m_magnitude <= 13'(TOL_L) && e12_magnitude <= 7'(TOL_12)
        && e23_magnitude <= 7'(TOL_23);
    cost = 10'(s5_tag.r_cost) + 10'(m_magnitude >> 4) + 10'(e23_magnitude) * 10'd2;
    quality = (cost >> 2) > 10'd31 ? 5'd31 : 5'(cost >> 2);

    seed_valid  <= !rst && s5_valid && pass;
    seed.bucket <= (cost >> 3) > 10'd15 ? 4'd15 : 4'(cost >> 3);
    seed.ids    <= {s5_ids[2], s5_ids[1], s5_ids[0], s5_tag.outer, s5_tag.middle, s5_tag.inner};
    seed.word   <= {s5_tag.inner, s5_tag.middle, s5_tag.outer, s5_tag.signs, 8'(w2 >>> 2),
                    6'(e23 >>> 1), 2'(ENGINE), quality};
  end

endmodule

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

  // The carry input goes into bit 0 of the last carry vector, which is free, so that a
  // negated term costs no carry chain of its own.
  function automatic wide_t sum5(wide_t a, wide_t b, wide_t c, wide_t d, wide_t e, logic carry = 1'b0);
    wide_t [1:0] first, second, third;
    first  = csa(a, b, c);
    second = csa(first[1], first[0], d);
    third  = csa(second[1], second[0], e);
    return third[1] + (third[0] | wide_t'(carry));
  endfunction

  function automatic wide_t sum6(wide_t a, wide_t b, wide_t c, wide_t d, wide_t e, wide_t f,
                                 logic carry = 1'b0);
    wide_t [1:0] left, right, second, third;
    left   = csa(a, b, c);
    right  = csa(d, e, f);
    second = csa(left[1], left[0], right[1]);
    third  = csa(second[1], second[0], right[0]);
    return third[1] + (third[0] | wide_t'(carry));
  endfunction

  // ---------------------------------------------------------------------------------------
  // first partial sums of the predictions
  //
  // Q_s + 1024 = (256 * p2' + G_s * K + H_s * R) >>> 8 with p2' = 64 * (rho + 16) + 32 +- d,
  // so that Q_s + 1024 lies in 414 to 3682 and its bits 11:4 are the bin plus 64. G_s is
  // 13 + {-128, 0, 128}, which lets the layers share the 13 K terms.

  // 32 +- d as a table, so that it takes no carry chain in front of the first sums
  function automatic logic [5:0] low_bits(logic minus, logic [4:0] d);
    logic [5:0] value [64];
    for (int entry = 0; entry < 64; entry++)
      value[entry] = (entry >= 32) ? 6'(32 - entry % 32) : 6'(32 + entry);
    return value[{minus, d}];
  endfunction

  logic        e_valid;
  tag_t        e_tag;
  wide_t       e_base, e_k5, e_k128, e_r1, e_r [4];

  always_ff @(posedge clk) begin
    logic [5:0]         low;
    logic signed [11:0] k;
    logic signed [9:0]  r;
    k = cand.k;
    r = cand.r;
    low = low_bits(cand.signs[1], cand.middle_d);

    e_valid      <= !rst && take;
    e_tag        <= '{inner: cand.inner_id, middle: cand.middle_id, outer: cand.outer_id,
                      signs: cand.signs, r_cost: '0};
    e_base       <= wide_t'({cand.middle_rho[4], !cand.middle_rho[4], cand.middle_rho[3:0], low, 8'b0})
                  + (wide_t'(k) <<< 3);
    e_k5         <= (wide_t'(k) <<< 2) + wide_t'(k);
    e_k128       <= wide_t'(k) <<< 7;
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

  logic [7:0] start [3];
  logic [3:0] frac [3];

  always_comb begin
    wide_t sum [3];
    if (VARIANT == 0) begin
      sum[0] = sum5(e_base, e_k5, e_r[0], e_r[1], ~e_k128, 1'b1);
      sum[1] = sum4(e_base, e_k5, e_r[0], e_r[1]);
      sum[2] = sum5(e_base, e_k5, e_r[0], e_r[1], e_k128);
    end else begin
      sum[0] = sum6(e_base, e_k5, e_r[0], e_r[2], e_r1, ~e_k128, 1'b1);
      sum[1] = sum3(e_base, e_k5, e_r[1]);
      sum[2] = sum5(e_base, e_k5, e_r[3], e_r1 <<< 2, e_k128);
    end
    for (int layer = 0; layer < 3; layer++) begin
      start[layer] = sum[layer][19:12];
      frac[layer]  = sum[layer][11:8];
    end
  end

  // r_cost = C_R * |R| / 4, formed here to keep a carry chain off the choice's stage
  always_ff @(posedge clk) begin
    logic [9:0] magnitude;
    magnitude = e_r1[9] ? 10'(-e_r1) : 10'(e_r1);
    s1_start <= start;
    s1_frac  <= frac;
    s1_valid <= !rst && e_valid;
    s1_tag   <= e_tag;
    s1_tag.r_cost <= 6'((magnitude << $clog2(CR)) >> 2);
  end

  // ---------------------------------------------------------------------------------------
  // windows, and the parts of the exact values that need only the predictions
  //
  // Window bit i of layer s is bin b_s - REACH_s + i. At t = j + 30 the coincidence reads
  // layer 3 bit t, layer 5 bit 61 - t + dj3 and layer 1 bit 62 - t + dj1.

  logic [WIDTH[0]-1:0] window1;
  logic [WIDTH[1]-1:0] window3;
  logic [WIDTH[2]-1:0] window5;

  engine_line_window #(.WIDTH(WIDTH[0]), .LOW(REACH[0])) window_layer1 (
    .clk, .array (occupied[0]), .start (start[0]), .window (window1));
  engine_line_window #(.WIDTH(WIDTH[1]), .LOW(REACH[1])) window_layer3 (
    .clk, .array (occupied[1]), .start (start[1]), .window (window3));
  engine_line_window #(.WIDTH(WIDTH[2]), .LOW(REACH[2])) window_layer5 (
    .clk, .array (occupied[2]), .start (start[2]), .window (window5));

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

  logic         s2_valid;
  tag_t         s2_tag;
  place_t       s2_place;
  logic [J-1:0] s2_hits [6], s2_low5, s2_low1 [2];   // classes (|dj3|, |dj1|) as 3 |dj3| + |dj1|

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
    for (int t = 0; t < J; t++) begin
      logic near3 [2], near1 [3];
      near3[0] = window3[t] && window5[J - t];
      near3[1] = window3[t] && (window5[J - 1 - t] || window5[J + 1 - t]);
      near1[0] = window1[J + 1 - t];
      near1[1] = window1[J - t] || window1[J + 2 - t];
      near1[2] = window1[J - 1 - t] || window1[J + 3 - t];
      for (int class_number = 0; class_number < 6; class_number++)
        s2_hits[class_number][t] <= near3[class_number / 3] && near1[class_number % 3];
      s2_low5[t]    <= window5[J - 1 - t];
      s2_low1[0][t] <= window1[J - t];
      s2_low1[1][t] <= window1[J - 1 - t];
    end
    s2_valid <= !rst && s1_valid;
    s2_tag   <= s1_tag;
  end

  // ---------------------------------------------------------------------------------------
  // best class and its hits

  logic         s3_valid, s3_far3;
  logic [1:0]   s3_far1;
  logic [63:0]  s3_hits, s3_low5, s3_low1;
  tag_t         s3_tag;
  place_t       s3_place;

  // The OR of every four positions is kept, so that each class's OR is a tree of three LUT
  // levels and not the deeper chain that synthesis would otherwise build.
  localparam int QUADS = (J + 3) / 4;

  (* keep *) logic [QUADS-1:0] quad_any [6];

  for (genvar class_number = 0; class_number < 6; class_number++) begin : classes
    logic [4*QUADS-1:0] hits;
    assign hits = (4 * QUADS)'(s2_hits[class_number]);
    for (genvar quad = 0; quad < QUADS; quad++) begin : quads
      assign quad_any[class_number][quad] = |hits[4 * quad +: 4];
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] any;
    logic       far3;
    logic [1:0] far1;
    logic [J-1:0] hits;
    for (int class_number = 0; class_number < 6; class_number++)
      any[class_number] = |quad_any[class_number];

    // best class: (0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2)
    far3 = !(any[0] || any[1] || any[2]);
    far1 = (far3 ? any[3] : any[0]) ? 2'd0 : (far3 ? any[4] : any[1]) ? 2'd1 : 2'd2;
    hits = s2_hits[3 * int'(far3) + int'(far1)];

    s3_far3  <= far3;
    s3_far1  <= far1;
    s3_hits  <= 64'(hits);
    s3_low5  <= 64'(s2_low5);
    s3_low1  <= 64'(far1[1] ? s2_low1[1] : s2_low1[0]);
    s3_place <= s2_place;
    s3_valid <= !rst && s2_valid;
    s3_tag   <= s2_tag;
  end

  // ---------------------------------------------------------------------------------------
  // lowest t of the best class, with the near sides of layers 5 and 1 there
  //
  // Each half of the 64 positions isolates its lowest hit by a carry chain (hits & -hits),
  // which is faster here than a priority tree, and the lower half wins when it has a hit. The
  // near side of layers 5 and 1 at that hit is the carry out of a chain run from the top of
  // the half down in which a hit reloads the carry with its own near bit.

  function automatic logic at_lowest(logic [31:0] hits, logic [31:0] bits);
    logic [32:0] pass_bits, generate_bits;
    for (int t = 0; t < 32; t++) begin
      pass_bits[31 - t]     = !hits[t] || bits[t];
      generate_bits[31 - t] = hits[t] && bits[t];
    end
    pass_bits[32]     = 1'b0;
    generate_bits[32] = 1'b0;
    return 1'((pass_bits + generate_bits) >> 32);
  endfunction

  function automatic logic [4:0] lowest_index(logic [31:0] hits);
    logic [31:0] lowest;
    logic [4:0]  index;
    lowest = hits & (~hits + 32'd1);
    for (int bit_number = 0; bit_number < 5; bit_number++) begin
      index[bit_number] = 1'b0;
      for (int t = 0; t < 32; t++)
        if (t[bit_number])
          index[bit_number] |= lowest[t];
    end
    return index;
  endfunction

  // The near and far bases of layers 5 and 1 are picked by the class while the lowest hit is
  // searched, and the side picks one of them after the register.
  logic              s4_valid, s4_found, s4_far3, s4_near5, s4_near1;
  logic [1:0]        s4_far1;
  logic [5:0]        s4_position;
  logic [1:0][7:0]   s4_base5, s4_base1;   // dj = -far, +far
  tag_t              s4_tag;
  place_t            s4_place;

  always_ff @(posedge clk) begin
    logic upper;
    upper = !(|s3_hits[31:0]);
    s4_position <= upper ? {1'b1, lowest_index(s3_hits[63:32])} : {1'b0, lowest_index(s3_hits[31:0])};
    s4_near5    <= upper ? at_lowest(s3_hits[63:32], s3_low5[63:32]) : at_lowest(s3_hits[31:0], s3_low5[31:0]);
    s4_near1    <= upper ? at_lowest(s3_hits[63:32], s3_low1[63:32]) : at_lowest(s3_hits[31:0], s3_low1[31:0]);
    s4_base5    <= s3_far3 ? {s3_place.base5[2], s3_place.base5[0]} : {2{s3_place.base5[1]}};
    s4_base1    <= {s3_place.base1[2 + int'(s3_far1)], s3_place.base1[2 - int'(s3_far1)]};
    s4_found    <= |s3_hits;
    s4_far3     <= s3_far3;
    s4_far1     <= s3_far1;
    s4_place    <= s3_place;
    s4_valid    <= !rst && s3_valid;
    s4_tag      <= s3_tag;
  end

  // ---------------------------------------------------------------------------------------
  // the three bins of the lowest hit and their slot reads

  logic              s5_valid, s5_found;
  tag_t              s5_tag;
  logic [1:0]        s5_quarter [3];
  logic [5:0]        s5_t;
  logic signed [2:0] s5_dj1;
  logic signed [1:0] s5_dj3;
  place_t            s5_place;
  logic [7:0]        bin [3];

  always_comb begin
    bin[0] = s4_base1[!s4_near1] - 8'(s4_position);
    bin[1] = s4_place.base3 + 8'(s4_position);
    bin[2] = s4_base5[!s4_near5] - 8'(s4_position);
    for (int layer = 0; layer < 3; layer++)
      slot_cell[layer] = bin[layer][7:2];
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 3; layer++)
      s5_quarter[layer] <= bin[layer][1:0];
    s5_t     <= s4_position;
    s5_dj3   <= !s4_far3 ? 2'sd0 : s4_near5 ? -2'sd1 : 2'sd1;
    s5_dj1   <= (s4_far1 == 2'd0) ? 3'sd0 : s4_near1 ? -3'(s4_far1) : 3'(s4_far1);
    s5_found <= s4_found;
    s5_place <= s4_place;
    s5_valid <= !rst && s4_valid;
    s5_tag   <= s4_tag;
  end

  // ---------------------------------------------------------------------------------------
  // slots read: the bin's solution is slot 0's if it has one there, else slot 1's, and its
  // place in the bin is all that the exact values need

  // a slot has its plus solution in quarter 2 + d[4] and, for d > 0, its minus solution in
  // quarter 1 (d <= 16) or 0
  function automatic logic has_solution(logic [4:0] d, logic [1:0] quarter);
    logic low;
    low = |d[3:0];
    case (quarter)
      2'd3:    return d[4];
      2'd2:    return !d[4];
      2'd1:    return d[4] ? !low : low;
      default: return d[4] && low;
    endcase
  endfunction

  // the place of a solution in its bin: d on the plus side, -d modulo 16 on the minus side
  function automatic logic [3:0] place_in_bin(logic plus, logic [3:0] d);
    return plus ? d : 4'(-d);
  endfunction

  // 336 dj1 + 656 dj3, the dj part of 21 E12 + 41 E23
  function automatic logic signed [12:0] dj_m(logic signed [2:0] step1, logic signed [1:0] step3);
    return (13'(step1) <<< 8) + (13'(step1) <<< 6) + (13'(step1) <<< 4)
         + (13'(step3) <<< 9) + (13'(step3) <<< 7) + (13'(step3) <<< 4);
  endfunction

  // the last stage's sums use the prediction's carry-save adders, and synthesis keeps only
  // the low bits that each result needs
  typedef logic signed [9:0]  short_t;
  typedef logic signed [13:0] long_t;

  localparam int M_FACTOR [3] = '{21, 62, 41};   // M = 21 E12 + 41 E23

  // a place times a constant as a table, one LUT level per bit
  function automatic long_t times(logic [3:0] place, int factor);
    long_t product [16];
    for (int value = 0; value < 16; value++)
      product[value] = long_t'(value * factor);
    return product[place];
  endfunction

  // The cost is formed four times, once for each pair of signs of E23 and M, as
  // 16 * cost = 16 * r_cost + 32 * |E23| + |M|, a sum of four terms, and the signs pick one at
  // the end. off3 and off5 enter E23 and M together, so each sign pair has one table of each.
  localparam int U3 [2][2] = '{'{32 + 62, 32 - 62}, '{-32 + 62, -32 - 62}};
  localparam int U5 [2][2] = '{'{32 + 41, 32 - 41}, '{-32 + 41, -32 - 41}};

  logic       s6_valid, s6_found;
  tag_t       s6_tag;
  logic [3:0] s6_place [3];
  hit_id_t    s6_ids [3];
  long_t      s6_mc, s6_m_low, s6_m_high;             // Mc, Mc + T_L, Mc - T_L - 1
  long_t      s6_cost_base [2][2];                    // 16 r_cost +- 32 c23 +- Mc
  short_t     s6_c23;
  short_t     s6_e12_low, s6_e12_high;                // c12 + T12, c12 - T12 - 1
  short_t     s6_e23_low, s6_e23_high;                // c23 + T23, c23 - T23 - 1
  short_t     s6_w2_base;

  // The bin's own slot picks its place here, and the products are tables of the place in the
  // next stage.
  always_ff @(posedge clk) begin
    logic              own;
    logic signed [6:0] c12, c23;
    long_t             mc;
    for (int layer = 0; layer < 3; layer++) begin
      own = has_solution(slot_d[layer][0], s5_quarter[layer]);
      s6_place[layer] <= place_in_bin(s5_quarter[layer][1], own ? slot_d[layer][0][3:0] : slot_d[layer][1][3:0]);
      s6_ids[layer]   <= own ? slot_id[layer][0] : slot_id[layer][1];
    end

    c12 = 7'(s5_place.f12) + (7'(s5_dj1) <<< 4);
    c23 = 7'(s5_place.f23) + (7'(s5_dj3) <<< 4);
    mc  = long_t'(s5_place.fm) + long_t'(dj_m(s5_dj1, s5_dj3));
    for (int minus_e23 = 0; minus_e23 < 2; minus_e23++)
      for (int minus_m = 0; minus_m < 2; minus_m++)
        s6_cost_base[minus_e23][minus_m] <= (long_t'(s5_tag.r_cost) <<< 4)
            + ((minus_e23 != 0) ? -(long_t'(c23) <<< 5) : long_t'(c23) <<< 5) + ((minus_m != 0) ? -mc : mc);
    s6_mc       <= mc;
    s6_m_low    <= mc + long_t'(TOL_L);
    s6_m_high   <= mc - long_t'(TOL_L + 1);
    s6_c23      <= short_t'(c23);
    s6_e12_low  <= short_t'(c12) + short_t'(TOL_12);
    s6_e12_high <= short_t'(c12) - short_t'(TOL_12 + 1);
    s6_e23_low  <= short_t'(c23) + short_t'(TOL_23);
    s6_e23_high <= short_t'(c23) - short_t'(TOL_23 + 1);
    s6_w2_base  <= ((short_t'(s5_t) - short_t'(SPAN)) <<< 4) - short_t'(s5_place.frac3);
    s6_found    <= s5_found;
    s6_valid    <= !rst && s5_valid;
    s6_tag      <= s5_tag;
  end

  // ---------------------------------------------------------------------------------------
  // exact values, the three bounds, cost, bucket and seed word
  //
  // cost = C_R * |R| / 4 + S / 16 = r_cost + 2 * |E23| + (|M| >> 4), below 256 for a seed.
  // Each bound is the sign of a sum of its own, so that no compare follows an addition: a
  // value v lies within +-T when v + T >= 0 and v - T - 1 < 0.

  always_ff @(posedge clk) begin
    long_t       m;
    logic [11:0] cost16;
    short_t      e23, w2;
    logic [3:0]  bucket [2][2];
    logic [4:0]  quality [2][2];
    logic        pass;
    short_t      offset [3];
    long_t       m_part [3];
    for (int layer = 0; layer < 3; layer++) begin
      offset[layer] = short_t'(s6_place[layer]);
      m_part[layer] = times(s6_place[layer], M_FACTOR[layer]);
    end

    m   = sum4(s6_mc, m_part[0], m_part[1], m_part[2]);
    e23 = sum3(s6_c23, offset[1], offset[2]);
    pass = s6_found
        && !sum4(s6_m_low, m_part[0], m_part[1], m_part[2])[13]
        && sum4(s6_m_high, m_part[0], m_part[1], m_part[2])[13]
        && !sum3(s6_e12_low, offset[0], offset[1])[9]
        && sum3(s6_e12_high, offset[0], offset[1])[9]
        && !sum3(s6_e23_low, offset[1], offset[2])[9]
        && sum3(s6_e23_high, offset[1], offset[2])[9];

    // bucket = min(15, cost >> 3) and quality = min(31, cost >> 2), with cost16 below 4096
    for (int minus_e23 = 0; minus_e23 < 2; minus_e23++)
      for (int minus_m = 0; minus_m < 2; minus_m++) begin
        cost16 = 12'(sum4(s6_cost_base[minus_e23][minus_m],
                          times(s6_place[0], (minus_m != 0) ? -M_FACTOR[0] : M_FACTOR[0]),
                          times(s6_place[1], U3[minus_e23][minus_m]),
                          times(s6_place[2], U5[minus_e23][minus_m])));
        bucket[minus_e23][minus_m]  = (cost16[11] || &cost16[10:7]) ? 4'd15 : cost16[10:7];
        quality[minus_e23][minus_m] = (cost16[11] || &cost16[10:6]) ? 5'd31 : cost16[10:6];
      end
    w2 = s6_w2_base + offset[1];

    seed_valid  <= !rst && s6_valid && pass;
    seed.bucket <= bucket[e23[9]][m[13]];
    seed.ids    <= {s6_ids[2], s6_ids[1], s6_ids[0], s6_tag.outer, s6_tag.middle, s6_tag.inner};
    seed.word   <= {s6_tag.inner, s6_tag.middle, s6_tag.outer, s6_tag.signs, 8'(w2 >>> 2),
                    6'(e23 >>> 1), 2'(ENGINE), quality[e23[9]][m[13]]};
  end

endmodule

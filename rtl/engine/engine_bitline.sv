// Compact line unit: the line test on bit arrays of 16 u, one side combination per cycle.
// We predict Q1 to Q3, cut a window around each predicted bin out of the three bit arrays and
// find the coincidence j with the nearest layer 5 and layer 1 bins. The three bins' slots then
// give the exact E12, E23, M and S, and the candidate keeps the passing combination with the
// smaller S, so its result leaves a fixed time after its last combination.
module engine_bitline import seeder_pkg::*; #(
  parameter int VARIANT = 0
) (
  input  logic               clk,
  input  logic               rst,

  // candidate, taken when ready; combination 1 is valid with cand_two
  output logic               cand_ready,
  input  logic               cand_valid,
  input  logic [5:0]         cand_index,
  input  logic               cand_two,
  input  logic [4:0]         cand_rho,
  input  logic [4:0]         cand_d,
  input  logic [2:0]         cand_signs [2],
  input  logic signed [9:0]  cand_r [2],
  input  logic signed [11:0] cand_k [2],

  // bit arrays of the space under test and their slots, index 0, 1, 2 for layers 1, 3, 5
  input  logic [255:0]       occupied [3],
  output logic [5:0]         slot_cell [3],
  input  hit_id_t            slot_id [3][2],
  input  logic [4:0]         slot_d [3][2],

  // result, one per candidate
  output logic               result_valid,
  output logic [5:0]         result_index,
  output logic               result_found,
  output logic               result_combination,
  output logic [2:0]         result_signs,
  output hit_id_t            result_ids [3],
  output logic signed [9:0]  result_w2,
  output logic signed [6:0]  result_e23,
  output logic signed [12:0] result_m,
  output logic [11:0]        result_score,
  output logic [10:0]        result_cost,
  output logic [3:0]         result_bucket
);

  localparam int SPAN = TOL_W2 / 16;
  localparam int J    = 2 * SPAN + 1;
  localparam int W1   = J + 4;
  localparam int W3   = J;
  localparam int W5   = J + 2;
  localparam int PAD  = 8;
  localparam int CR   = cost_r(VARIANT);

  // Window starts in padded bins: the predicted bin plus PAD, less the window's reach below
  // it (32, 30 and 31 bins). They are folded into the prediction as multiples of 16 u.
  // The circle test keeps |R| <= 96 and |K| <= 1008 in both variants, so every start lies in
  // 1 to 208 and the shift needs eight bits.
  function automatic int start_offset(int layer);
    case (layer) 0: return PAD + 64 - 32; 1: return PAD + 64 - 30; default: return PAD + 64 - 31; endcase
  endfunction

  typedef struct packed {
    logic        valid;
    logic        last;
    logic        combination;
    logic [5:0]  index;
    logic [2:0]  signs;
    logic [10:0] r_cost;
  } tag_t;

  // combination issue, the second one a cycle after the first
  logic               second;
  logic [5:0]         second_index;
  logic [2:0]         second_signs;
  logic signed [9:0]  second_r;
  logic signed [11:0] second_k;
  logic [4:0]         second_rho, second_d;

  tag_t               s1_tag;
  logic signed [9:0]  s1_r;
  logic signed [11:0] s1_k;
  logic [4:0]         s1_rho, s1_d;

  assign cand_ready = !second;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && cand_valid && cand_ready)
      for (int c = 0; c <= int'(cand_two); c++)
        if (cand_r[c] < -10'sd96 || cand_r[c] > 10'sd96 || cand_k[c] < -12'sd1008 || cand_k[c] > 12'sd1008)
          $error("engine_bitline: combination %0d of candidate %0d outside |R| <= 96, |K| <= 1008", c, cand_index);
`endif

  function automatic logic [10:0] r_cost(logic signed [9:0] r);
    logic signed [10:0] wide;
    logic [12:0]        magnitude;
    wide = 11'(r);
    magnitude = 13'(wide[10] ? -wide : wide);
    return 11'((magnitude << $clog2(CR)) >> 2);
  endfunction

  always_ff @(posedge clk) begin
    logic take;
    take = cand_valid && cand_ready;
    if (second) begin
      s1_tag <= '{valid: 1'b1, last: 1'b1, combination: 1'b1, index: second_index,
                  signs: second_signs, r_cost: r_cost(second_r)};
      s1_r   <= second_r;
      s1_k   <= second_k;
      s1_rho <= second_rho;
      s1_d   <= second_d;
    end else begin
      s1_tag <= '{valid: take, last: !cand_two, combination: 1'b0, index: cand_index,
                  signs: cand_signs[0], r_cost: r_cost(cand_r[0])};
      s1_r   <= cand_r[0];
      s1_k   <= cand_k[0];
      s1_rho <= cand_rho;
      s1_d   <= cand_d;
    end

    second       <= !rst && take && cand_two;
    second_index <= cand_index;
    second_signs <= cand_signs[1];
    second_r     <= cand_r[1];
    second_k     <= cand_k[1];
    second_rho   <= cand_rho;
    second_d     <= cand_d;
    if (rst)
      s1_tag.valid <= 1'b0;
  end

  // Predictions, two cycles. Q + 16 * start_offset lies in 30 to 3330, so the window start
  // and the fraction are bit fields of it.
  logic [11:0] s3_q [3];

  for (genvar layer = 0; layer < 3; layer++) begin : predictions
    engine_bitline_predict #(
      .G (pred_g(layer)), .H (pred_h(VARIANT, layer)), .OFFSET (start_offset(layer))
    ) predict (
      .clk, .rho (s1_rho), .d (s1_d), .minus (s1_tag.signs[1]), .r (s1_r), .k (s1_k), .q (s3_q[layer])
    );
  end

  tag_t s2_tag, s3_tag;

  always_ff @(posedge clk) begin
    s2_tag <= s1_tag;
    s3_tag <= s2_tag;
    if (rst) begin
      s2_tag.valid <= 1'b0;
      s3_tag.valid <= 1'b0;
    end
  end

  // windows, two cycles
  logic [W1-1:0] window1;
  logic [W3-1:0] window3;
  logic [W5-1:0] window5;

  engine_bitline_window #(.WIDTH(W1), .PAD(PAD)) window_layer1 (
    .clk, .array (occupied[0]), .start (s3_q[0][11:4]), .window (window1));
  engine_bitline_window #(.WIDTH(W3), .PAD(PAD)) window_layer3 (
    .clk, .array (occupied[1]), .start (s3_q[1][11:4]), .window (window3));
  engine_bitline_window #(.WIDTH(W5), .PAD(PAD)) window_layer5 (
    .clk, .array (occupied[2]), .start (s3_q[2][11:4]), .window (window5));

  tag_t        s4_tag, s5_tag;
  logic [11:0] s4_q [3], s5_q [3];

  always_ff @(posedge clk) begin
    s4_q   <= s3_q;
    s4_tag <= s3_tag;
    s5_q   <= s4_q;
    s5_tag <= s4_tag;
    if (rst) begin
      s4_tag.valid <= 1'b0;
      s5_tag.valid <= 1'b0;
    end
  end

  // coincidences by class: t = j + SPAN, layer 5 offset one bin, layer 1 offset two
  tag_t          s6_tag;
  logic [11:0]   s6_q [3];
  logic [J-1:0]  s6_near3 [2];
  logic [J-1:0]  s6_near1 [3];
  logic [J-1:0]  s6_low5, s6_low1 [2];
  logic [5:0]    s6_any;

  always_ff @(posedge clk) begin
    logic [J-1:0] near3 [2], near1 [3];
    for (int t = 0; t < J; t++) begin
      near3[0][t] = window3[t] && window5[J - t];
      near3[1][t] = window3[t] && (window5[J - 1 - t] || window5[J + 1 - t]);
      near1[0][t] = window1[J + 1 - t];
      near1[1][t] = window1[J - t] || window1[J + 2 - t];
      near1[2][t] = window1[J - 1 - t] || window1[J + 3 - t];
      s6_low5[t]    <= window5[J - 1 - t];
      s6_low1[0][t] <= window1[J - t];
      s6_low1[1][t] <= window1[J - 1 - t];
    end
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 3; b++)
        s6_any[3*a + b] <= |(near3[a] & near1[b]);
    s6_near3 <= near3;
    s6_near1 <= near1;
    s6_q     <= s5_q;
    s6_tag   <= s5_tag;
    if (rst)
      s6_tag.valid <= 1'b0;
  end

  // best class, then the lowest j in it, first by groups of eight
  localparam int GROUPS = (J + 7) / 8;

  tag_t              s7_tag;
  logic [11:0]       s7_q [3];
  logic              s7_found;
  logic              s7_far3;
  logic [1:0]        s7_far1;
  logic [GROUPS-1:0] s7_group_any;
  logic [2:0]        s7_group_first [GROUPS];
  logic              s7_group_low5 [GROUPS];
  logic              s7_group_low1 [GROUPS];

  always_ff @(posedge clk) begin
    logic                found, a;
    logic [1:0]          b;
    logic [8*GROUPS-1:0] hits, low1, low5;
    found = 1'b0;
    a = 1'b0;
    b = 2'd0;
    for (int class_number = 5; class_number >= 0; class_number--)
      if (s6_any[class_number]) begin
        found = 1'b1;
        a = class_number >= 3;
        b = 2'(class_number % 3);
      end
    hits = (8*GROUPS)'(s6_near3[a] & s6_near1[b]);
    low1 = (8*GROUPS)'((b == 2'd2) ? s6_low1[1] : s6_low1[0]);
    low5 = (8*GROUPS)'(s6_low5);
    for (int g = 0; g < GROUPS; g++) begin
      s7_group_any[g]   <= 1'b0;
      s7_group_first[g] <= '0;
      s7_group_low5[g]  <= 1'b0;
      s7_group_low1[g]  <= 1'b0;
      for (int n = 7; n >= 0; n--)
        if (hits[8*g + n]) begin
          s7_group_any[g]   <= 1'b1;
          s7_group_first[g] <= 3'(n);
          s7_group_low5[g]  <= low5[8*g + n];
          s7_group_low1[g]  <= low1[8*g + n];
        end
    end
    s7_found <= found;
    s7_far3  <= a;
    s7_far1  <= b;
    s7_q     <= s6_q;
    s7_tag   <= s6_tag;
    if (rst)
      s7_tag.valid <= 1'b0;
  end

  // coincidence bins in array bins, and the slot read address
  tag_t              s8_tag;
  logic [3:0]        s8_frac [3];
  logic              s8_found;
  logic signed [1:0] s8_dj3;
  logic signed [2:0] s8_dj1;
  logic [5:0]        s8_t;
  logic [1:0]        s8_quarter [3];

  always_ff @(posedge clk) begin
    logic [5:0]        t;
    logic              low5, low1;
    logic signed [1:0] dj3;
    logic signed [2:0] dj1;
    logic [7:0]        bin [3];
    t = '0;
    low5 = 1'b0;
    low1 = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (s7_group_any[g]) begin
        t = 6'(8*g) | 6'(s7_group_first[g]);
        low5 = s7_group_low5[g];
        low1 = s7_group_low1[g];
      end
    dj3 = !s7_far3 ? 2'sd0 : low5 ? -2'sd1 : 2'sd1;
    case (s7_far1)
      2'd0:    dj1 = 3'sd0;
      2'd1:    dj1 = low1 ? -3'sd1 : 3'sd1;
      default: dj1 = low1 ? -3'sd2 : 3'sd2;
    endcase
    // window bit i of a layer is array bin start - PAD + i
    bin[0] = 8'(9'(s7_q[0][11:4]) + 9'(J + 1 - PAD) - 9'(t) + 9'(dj1));
    bin[1] = 8'(9'(s7_q[1][11:4]) - 9'(PAD) + 9'(t));
    bin[2] = 8'(9'(s7_q[2][11:4]) + 9'(J - PAD) - 9'(t) + 9'(dj3));
    for (int layer = 0; layer < 3; layer++) begin
      slot_cell[layer]  <= bin[layer][7:2];
      s8_quarter[layer] <= bin[layer][1:0];
      s8_frac[layer]    <= s7_q[layer][3:0];
    end
    s8_found <= s7_found;
    s8_dj3   <= dj3;
    s8_dj1   <= dj1;
    s8_t     <= t;
    s8_tag   <= s7_tag;
    if (rst)
      s8_tag.valid <= 1'b0;
  end

  // slots read in this cycle; the parts of E12, E23 and w2 that do not depend on the slots
  // are formed meanwhile
  tag_t              s9_tag, s10_tag;
  logic              s9_found, s10_found;
  logic [1:0]        s9_quarter [3], s10_quarter [3];
  logic signed [7:0] s9_base12, s9_base23, s10_base12, s10_base23;
  logic signed [9:0] s9_base_w2, s10_base_w2;
  hit_id_t           s10_slot_id [3][2];
  logic [4:0]        s10_slot_d [3][2];

  always_ff @(posedge clk) begin
    s9_base12   <= 8'(s8_dj1 * 16) - 8'(s8_frac[0]) - 8'(s8_frac[1]);
    s9_base23   <= 8'(s8_dj3 * 16) - 8'(s8_frac[1]) - 8'(s8_frac[2]);
    s9_base_w2  <= 10'(16 * (10'(s8_t) - 10'(SPAN))) - 10'(s8_frac[1]);
    s9_tag      <= s8_tag;
    s9_found    <= s8_found;
    s9_quarter  <= s8_quarter;
    s10_base12  <= s9_base12;
    s10_base23  <= s9_base23;
    s10_base_w2 <= s9_base_w2;
    s10_tag     <= s9_tag;
    s10_found   <= s9_found;
    s10_quarter <= s9_quarter;
    s10_slot_id <= slot_id;
    s10_slot_d  <= slot_d;
    if (rst) begin
      s9_tag.valid  <= 1'b0;
      s10_tag.valid <= 1'b0;
    end
  end

  // The bin's first solution, slot 0 first, plus side first. Only its place in the bin
  // matters, because E12, E23 and w2 follow from the bin offsets and the prediction fractions.
  function automatic logic [1:0] plus_quarter(logic [4:0] d);
    return d[4] ? 2'd3 : 2'd2;
  endfunction

  function automatic logic [1:0] minus_quarter(logic [4:0] d);
    return (d == 5'd0) ? 2'd2 : (d <= 5'd16) ? 2'd1 : 2'd0;
  endfunction

  tag_t              s11_tag;
  logic              s11_found;
  hit_id_t           s11_ids [3];
  logic signed [9:0] s11_w2;
  logic signed [6:0] s11_e12, s11_e23;

  always_ff @(posedge clk) begin
    logic [3:0] offset [3];
    for (int layer = 0; layer < 3; layer++) begin
      logic [3:0] slot_offset [2];
      logic       plus [2], minus [2];
      for (int slot = 0; slot < 2; slot++) begin
        plus[slot]        = plus_quarter(s10_slot_d[layer][slot]) == s10_quarter[layer];
        minus[slot]       = minus_quarter(s10_slot_d[layer][slot]) == s10_quarter[layer];
        slot_offset[slot] = plus[slot] ? s10_slot_d[layer][slot][3:0] : 4'(-s10_slot_d[layer][slot][3:0]);
      end
      offset[layer]   = (plus[0] || minus[0]) ? slot_offset[0] : slot_offset[1];
      s11_ids[layer] <= (plus[0] || minus[0]) ? s10_slot_id[layer][0] : s10_slot_id[layer][1];
    end
    s11_e12   <= 7'(8'(offset[0]) + 8'(offset[1]) + s10_base12);
    s11_e23   <= 7'(8'(offset[1]) + 8'(offset[2]) + s10_base23);
    s11_w2    <= 10'(offset[1]) + s10_base_w2;
    s11_found <= s10_found;
    s11_tag   <= s10_tag;
    if (rst)
      s11_tag.valid <= 1'b0;
  end

  // line residual and score
  tag_t               s12_tag;
  logic               s12_found;
  hit_id_t            s12_ids [3];
  logic signed [9:0]  s12_w2;
  logic signed [6:0]  s12_e23;
  logic signed [12:0] s12_m;

  always_ff @(posedge clk) begin
    logic signed [12:0] e12, e23;
    e12 = 13'(s11_e12);
    e23 = 13'(s11_e23);
    s12_m     <= (e12 <<< 4) + (e12 <<< 2) + e12 + (e23 <<< 5) + (e23 <<< 3) + e23;
    s12_e23   <= s11_e23;
    s12_w2    <= s11_w2;
    s12_ids   <= s11_ids;
    s12_found <= s11_found;
    s12_tag   <= s11_tag;
    if (rst)
      s12_tag.valid <= 1'b0;
  end

  // |M| and S stay below 4096 only for a passing combination, the only case that uses S
  tag_t               s13_tag;
  logic               s13_pass;
  hit_id_t            s13_ids [3];
  logic signed [9:0]  s13_w2;
  logic signed [6:0]  s13_e23;
  logic signed [12:0] s13_m;
  logic [11:0]        s13_score;

  always_ff @(posedge clk) begin
    logic [11:0] magnitude;
    magnitude = 12'(s12_m[12] ? -s12_m : s12_m);
    s13_pass  <= s12_found && magnitude <= 12'(TOL_L);
    s13_score <= magnitude + (12'(s12_e23[6] ? -s12_e23 : s12_e23) << 5);
    s13_m     <= s12_m;
    s13_e23   <= s12_e23;
    s13_w2    <= s12_w2;
    s13_ids   <= s12_ids;
    s13_tag   <= s12_tag;
    if (rst)
      s13_tag.valid <= 1'b0;
  end

  // combination 1 replaces combination 0 only with a smaller S
  logic               held_pass;
  hit_id_t            held_ids [3];
  logic signed [9:0]  held_w2;
  logic signed [6:0]  held_e23;
  logic signed [12:0] held_m;
  logic [11:0]        held_score;
  logic [2:0]         held_signs;
  logic [10:0]        held_r_cost;

  always_ff @(posedge clk) begin
    logic        take_this, take_held;
    logic [10:0] cost;
    if (s13_tag.valid && !s13_tag.combination) begin
      held_pass   <= s13_pass;
      held_ids    <= s13_ids;
      held_w2     <= s13_w2;
      held_e23    <= s13_e23;
      held_m      <= s13_m;
      held_score  <= s13_score;
      held_signs  <= s13_tag.signs;
      held_r_cost <= s13_tag.r_cost;
    end

    take_held = s13_tag.combination && held_pass && !(s13_pass && s13_score < held_score);
    take_this = s13_pass && !take_held;
    cost = take_held ? held_r_cost + 11'(held_score >> 4)
         : take_this ? s13_tag.r_cost + 11'(s13_score >> 4) : '0;
    result_valid       <= !rst && s13_tag.valid && s13_tag.last;
    result_index       <= s13_tag.index;
    result_found       <= take_this || take_held;
    result_combination <= take_this && s13_tag.combination;
    result_signs       <= take_held ? held_signs : take_this ? s13_tag.signs : '0;
    for (int layer = 0; layer < 3; layer++)
      result_ids[layer] <= take_held ? held_ids[layer] : take_this ? s13_ids[layer] : '0;
    result_w2     <= take_held ? held_w2    : take_this ? s13_w2    : '0;
    result_e23    <= take_held ? held_e23   : take_this ? s13_e23   : '0;
    result_m      <= take_held ? held_m     : take_this ? s13_m     : '0;
    result_score  <= take_held ? held_score : take_this ? s13_score : '0;
    result_cost   <= cost;
    result_bucket <= (cost >> 3) > 11'd15 ? 4'd15 : 4'(cost >> 3);
  end

endmodule

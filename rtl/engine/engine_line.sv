// Line unit: looks for the stereo hits of one candidate, one layer 3 slot per cycle.
// For each slot, side and combination we read four layer 1 cells and three layer 5 cells
// around the predicted positions, keep the first four solutions of each layer, form the 64
// line residuals M with their scores S and keep the smallest S. The best match over all slots
// becomes the seed and takes the sides, R and K of its combination. The seed is out seven
// cycles after the slot select of the candidate's last slot.
module engine_line import seeder_pkg::*; #(
  parameter int VARIANT = 0
) (
  input  logic               clk,
  input  logic               rst,

  // candidate start, combination 1 valid with start_two
  input  logic               start,
  input  logic [1:0]         start_space,
  input  logic [5:0]         start_index,
  input  logic               start_two,
  input  logic signed [6:0]  start_low,
  input  logic [7:0]         start_low_frac [2],
  input  logic signed [7:0]  start_base1 [2],
  input  logic [5:0]         start_frac1 [2],
  input  logic signed [7:0]  start_base3 [2],
  input  logic [5:0]         start_frac3 [2],
  input  logic [35:0]        start_mask,
  input  logic signed [9:0]  start_r [2],
  input  logic [2:0]         start_signs [2],
  input  hit_id_t            start_ids [3],

  // layer 3 slot data, one cycle after the address
  output logic [8:0]         layer3_addr,
  input  hit_id_t            layer3_id,
  input  logic [4:0]         layer3_d,

  // layer 1 and 5 drift distances per combination, banked by cell mod 4, read without a register
  output logic [5:0]         layer1_row [2][4],
  input  logic [4:0]         layer1_d [2][4][2],
  output logic [5:0]         layer5_row [2][4],
  input  logic [4:0]         layer5_d [2][4][2],
  input  logic [1:0]         layer1_valid [64],
  input  logic [1:0]         layer5_valid [64],

  // stereo hit IDs of the seed, one cycle after the address
  output logic [8:0]         id1_addr,
  input  hit_id_t            id1_data,
  output logic [8:0]         id5_addr,
  input  hit_id_t            id5_data,

  // seed
  output logic               seed_valid,
  output logic [5:0]         seed_index,
  output logic [3:0]         seed_bucket,
  output hit_id_t            seed_ids [6],
  output logic [21:0]        seed_fields,
  output logic [7:0]         solution_overflow
);

  localparam int CR = cost_r(VARIANT);
  localparam logic signed [10:0] LIMIT_W2 = 11'(TOL_W2);
  localparam logic signed [10:0] LIMIT_12 = 11'(TOL_12);
  localparam logic signed [10:0] LIMIT_23 = 11'(TOL_23);
  localparam logic signed [12:0] LIMIT_L  = 13'(TOL_L);

  typedef struct packed {
    logic [1:0]        space;
    logic [5:0]        index;
    logic              two;
    logic [1:0][7:0]   low_frac;
    logic [1:0][5:0]   frac1;
    logic [1:0][5:0]   frac3;
    logic [1:0][7:0]   r_cost;
    logic [1:0][2:0]   signs;
    hit_id_t           inner, middle, outer;
  } info_t;

  function automatic logic [7:0] r_cost(logic signed [9:0] r);
    return 8'(((r[9] ? 10'(-r) : 10'(r)) << $clog2(CR)) >> 2);
  endfunction

  // candidate registers
  info_t             info;
  logic [5:0]        first_index;         // layer 3 cell index of window cell 0
  logic signed [7:0] reach1 [2], reach3 [2];   // layer 1 and 5 base cells less window cell 0
  logic [35:0]       mask;

  always_ff @(posedge clk) begin
    if (rst)
      mask <= '0;
    else if (start) begin
      mask        <= start_mask;
      first_index <= 6'(start_low + 7'sd16);
      for (int c = 0; c < 2; c++) begin
        reach1[c] <= start_base1[c] - 8'(start_low);
        reach3[c] <= start_base3[c] - 8'(start_low);
      end
      info <= '{space: start_space, index: start_index, two: start_two,
                low_frac: {start_low_frac[1], start_low_frac[0]},
                frac1: {start_frac1[1], start_frac1[0]}, frac3: {start_frac3[1], start_frac3[0]},
                r_cost: {r_cost(start_r[1]), r_cost(start_r[0])},
                signs: {start_signs[1], start_signs[0]},
                inner: start_ids[0], middle: start_ids[1], outer: start_ids[2]};
    end else
      mask <= mask & ~(mask & (~mask + 36'd1));
  end

  // slot select
  logic [35:0]       lowest;
  logic [5:0]        slot_number;

  always_comb begin
    lowest = mask & (~mask + 36'd1);
    slot_number = '0;
    for (int j = 0; j < 36; j++)
      if (lowest[j])
        slot_number = slot_number | 6'(j);
  end

  assign layer3_addr = {info.space, first_index + 6'(slot_number[5:1]), slot_number[0]};

  // Cell bases, bank rows and window bounds of the slot, registered for the tests in the
  // next cycle, which read the layer 3 slot and the layer 1 and 5 banks directly.
  logic              s1_valid, s1_last;
  info_t             s1_info;
  logic signed [7:0] s1_c1 [2], s1_c5 [2];
  logic signed [8:0] s1_first1 [2], s1_first5 [2];
  logic [5:0]        s1_row1 [2][4], s1_row5 [2][4];
  logic signed [10:0] s1_base12 [2][4], s1_low12 [2][4], s1_high12 [2][4], s1_nlow12 [2][4], s1_nhigh12 [2][4];
  logic signed [10:0] s1_base23 [2][3], s1_low23 [2][3], s1_high23 [2][3], s1_nlow23 [2][3], s1_nhigh23 [2][3];
  logic signed [10:0] s1_wbase [2], s1_wlow [2], s1_whigh [2], s1_nwlow [2], s1_nwhigh [2];

  assign layer1_row = s1_row1;
  assign layer5_row = s1_row5;

  always_ff @(posedge clk) begin
    logic [4:0]         offset;
    logic signed [7:0]  c1, c5;
    logic signed [8:0]  first1, first5, cell_at;
    logic signed [10:0] base, origin, step;
    offset    = slot_number[5:1];
    s1_valid  <= !rst && (mask != 36'd0);
    s1_last   <= (mask & ~lowest) == 36'd0;
    s1_info   <= info;
    for (int c = 0; c < 2; c++) begin
      c1 = reach1[c] - 8'(offset);
      c5 = reach3[c] - 8'(offset);
      first1 = 9'(c1) + 9'sd16;
      first5 = 9'(c5) + 9'sd16;
      s1_c1[c]     <= c1;
      s1_c5[c]     <= c5;
      s1_first1[c] <= first1;
      s1_first5[c] <= first5;
      for (int k = 0; k < 4; k++) begin
        cell_at = first1 + 9'(((k - int'(first1[1:0])) & 3));
        s1_row1[c][k] <= {info.space, cell_at[5:2]};
        cell_at = first5 + 9'(((k - int'(first5[1:0])) & 3));
        s1_row5[c][k] <= {info.space, cell_at[5:2]};
      end

      // the bounds depend on the candidate alone, except the layer 3 window's, where the
      // slot's cell moves every bound by the same step
      for (int k = 0; k < 4; k++) begin
        base = -11'sd39 - 11'(info.frac1[c]) + 11'(64 * k);
        s1_base12[c][k]  <= base;
        s1_low12[c][k]   <= -LIMIT_12 - base;
        s1_high12[c][k]  <= LIMIT_12 - base;
        s1_nlow12[c][k]  <= base - LIMIT_12;
        s1_nhigh12[c][k] <= base + LIMIT_12;
      end
      for (int k = 0; k < 3; k++) begin
        base = -11'sd27 - 11'(info.frac3[c]) + 11'(64 * k);
        s1_base23[c][k]  <= base;
        s1_low23[c][k]   <= -LIMIT_23 - base;
        s1_high23[c][k]  <= LIMIT_23 - base;
        s1_nlow23[c][k]  <= base - LIMIT_23;
        s1_nhigh23[c][k] <= base + LIMIT_23;
      end
      origin = -11'sd448 - 11'(info.low_frac[c]);
      step   = 11'(offset) <<< 6;
      s1_wbase[c]  <= origin + step;
      s1_wlow[c]   <= (-LIMIT_W2 - origin) - step;
      s1_whigh[c]  <= (LIMIT_W2 - origin) - step;
      s1_nwlow[c]  <= (origin - LIMIT_W2) + step;
      s1_nwhigh[c] <= (origin + LIMIT_W2) + step;
    end
  end

  // layer 1 and 5 cells c .. c + 3 of each combination, rotated out of the banks
  logic [4:0] cells1_d [2][4][2];
  logic [1:0] cells1_v [2][4];
  logic [4:0] cells5_d [2][4][2];
  logic [1:0] cells5_v [2][4];

  // slots of cells -4 .. 67, zeros outside the slice
  logic [143:0] padded1, padded5;

  always_comb begin
    padded1 = '0;
    padded5 = '0;
    for (int c = 0; c < 64; c++) begin
      padded1[2*(c + 4) +: 2] = layer1_valid[c];
      padded5[2*(c + 4) +: 2] = layer5_valid[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [8:0] first1, first5, cell_at;
      logic [7:0]        window1, window5;
      first1 = s1_first1[c];
      first5 = s1_first5[c];
      window1 = (first1 < -9'sd4 || first1 > 9'sd64) ? 8'd0 : 8'(padded1 >> (8'(first1 + 9'sd4) * 2));
      window5 = (first5 < -9'sd4 || first5 > 9'sd64) ? 8'd0 : 8'(padded5 >> (8'(first5 + 9'sd4) * 2));
      for (int j = 0; j < 4; j++) begin
        cell_at = first1 + 9'(j);
        cells1_d[c][j] = layer1_d[c][cell_at[1:0]];
        cells1_v[c][j] = window1[2*j +: 2];
        cell_at = first5 + 9'(j);
        cells5_d[c][j] = layer5_d[c][cell_at[1:0]];
        cells5_v[c][j] = window5[2*j +: 2];
      end
    end
  end

  // E12, E23 and the layer 3 side window, per combination and side
  logic              s3_valid, s3_last;
  info_t             s3_info;
  logic signed [7:0] s3_c1 [2], s3_c5 [2];
  hit_id_t           s3_id2;
  logic [15:0]       s3_pass1 [2][2];
  logic [11:0]       s3_pass5 [2][2];
  logic signed [6:0] s3_e12 [2][2][16];
  logic signed [5:0] s3_e23 [2][2][12];
  logic signed [9:0] s3_w2 [2][2];

  // the window tests compare d2 + d and d2 - d against bounds prepared one stage earlier
  // (negated for the minus side of d2), so one addition sits in front of each compare
  always_ff @(posedge clk) begin
    logic signed [10:0] sum, difference, d2;
    s3_valid <= s1_valid && !rst;
    s3_last  <= s1_last;
    s3_info  <= s1_info;
    s3_c1    <= s1_c1;
    s3_c5    <= s1_c5;
    s3_id2   <= layer3_id;
    d2 = 11'(layer3_d);
    for (int c = 0; c < 2; c++) begin
      s3_w2[c][0] <= 10'(s1_wbase[c] + d2);
      s3_w2[c][1] <= 10'(s1_wbase[c] - d2);
      for (int side = 0; side < 2; side++) begin
        logic side_ok;
        side_ok = (side == 0) ? (d2 >= s1_wlow[c]) && (d2 <= s1_whigh[c])
                              : (d2 >= s1_nwlow[c]) && (d2 <= s1_nwhigh[c]);
        if (c == 1 && !s1_info.two)
          side_ok = 1'b0;
        for (int k = 0; k < 4; k++)
          for (int slot = 0; slot < 2; slot++)
            for (int s1 = 0; s1 < 2; s1++) begin
              logic signed [10:0] drift, e;
              logic               inside_window;
              sum        = d2 + 11'(cells1_d[c][k][slot]);
              difference = d2 - 11'(cells1_d[c][k][slot]);
              drift = (s1 == 0) ? ((side == 0) ? sum : difference) : ((side == 0) ? difference : sum);
              if (side == 0) begin
                e = s1_base12[c][k] + drift;
                inside_window = (drift >= s1_low12[c][k]) && (drift <= s1_high12[c][k]);
              end else begin
                e = s1_base12[c][k] - drift;
                inside_window = (drift >= s1_nlow12[c][k]) && (drift <= s1_nhigh12[c][k]);
              end
              s3_e12[c][side][4*k + 2*slot + s1]   <= e[6:0];
              s3_pass1[c][side][4*k + 2*slot + s1] <= side_ok && cells1_v[c][k][slot] && inside_window;
            end
        for (int k = 0; k < 3; k++)
          for (int slot = 0; slot < 2; slot++)
            for (int s3 = 0; s3 < 2; s3++) begin
              logic signed [10:0] drift, e;
              logic               inside_window;
              sum        = d2 + 11'(cells5_d[c][k][slot]);
              difference = d2 - 11'(cells5_d[c][k][slot]);
              drift = (s3 == 0) ? ((side == 0) ? sum : difference) : ((side == 0) ? difference : sum);
              if (side == 0) begin
                e = s1_base23[c][k] + drift;
                inside_window = (drift >= s1_low23[c][k]) && (drift <= s1_high23[c][k]);
              end else begin
                e = s1_base23[c][k] - drift;
                inside_window = (drift >= s1_nlow23[c][k]) && (drift <= s1_nhigh23[c][k]);
              end
              s3_e23[c][side][4*k + 2*slot + s3]   <= e[5:0];
              s3_pass5[c][side][4*k + 2*slot + s3] <= side_ok && cells5_v[c][k][slot] && inside_window;
            end
      end
    end
  end

  // solutions ahead of each one, counted per cell and then across cells to keep the
  // prefix shallow
  function automatic logic [4:0] ahead_count(logic [15:0] pass, int n);
    logic [2:0] per_cell [4];
    logic [4:0] cells;
    logic [2:0] in_cell;
    for (int c = 0; c < 4; c++)
      per_cell[c] = 3'(pass[4*c]) + 3'(pass[4*c+1]) + 3'(pass[4*c+2]) + 3'(pass[4*c+3]);
    case (n / 4)
      0: cells = '0;
      1: cells = 5'(per_cell[0]);
      2: cells = 5'(per_cell[0]) + 5'(per_cell[1]);
      3: cells = (5'(per_cell[0]) + 5'(per_cell[1])) + 5'(per_cell[2]);
      default: cells = (5'(per_cell[0]) + 5'(per_cell[1])) + (5'(per_cell[2]) + 5'(per_cell[3]));
    endcase
    in_cell = '0;
    for (int m = 4 * (n / 4); m < n; m++)
      in_cell = in_cell + 3'(pass[m]);
    return cells + 5'(in_cell);
  endfunction

  logic              s3b_valid, s3b_last;
  info_t             s3b_info;
  logic signed [7:0] s3b_c1 [2], s3b_c5 [2];
  hit_id_t           s3b_id2;
  logic signed [9:0] s3b_w2 [2][2];
  logic [15:0]       s3b_pass1 [2][2];
  logic [11:0]       s3b_pass5 [2][2];
  logic signed [6:0] s3b_e12 [2][2][16];
  logic signed [5:0] s3b_e23 [2][2][12];
  logic [4:0]        s3b_ahead1 [2][2][17];
  logic [4:0]        s3b_ahead5 [2][2][13];

  always_ff @(posedge clk) begin
    s3b_valid <= s3_valid && !rst;
    s3b_last  <= s3_last;
    s3b_info  <= s3_info;
    s3b_c1    <= s3_c1;
    s3b_c5    <= s3_c5;
    s3b_id2   <= s3_id2;
    s3b_w2    <= s3_w2;
    s3b_pass1 <= s3_pass1;
    s3b_pass5 <= s3_pass5;
    s3b_e12   <= s3_e12;
    s3b_e23   <= s3_e23;
    for (int c = 0; c < 2; c++)
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n <= 16; n++)
          s3b_ahead1[c][side][n] <= ahead_count(s3_pass1[c][side], n);
        for (int n = 0; n <= 12; n++)
          s3b_ahead5[c][side][n] <= ahead_count({4'b0, s3_pass5[c][side]}, n);
      end
  end

  // keep the first four solutions per layer, combination and side, and form their line
  // residual terms and the E23 part of the score
  logic              s5_valid, s5_last;
  info_t             s5_info;
  hit_id_t           s5_id2;
  logic signed [9:0] s5_w2 [2][2];
  logic [3:0]        s5_keep1 [2][2];
  logic [3:0]        s5_keep5 [2][2];
  logic signed [5:0] s5_e23 [2][2][4];
  logic [8:0]        s5_addr1 [2][2][4];
  logic [8:0]        s5_addr5 [2][2][4];
  logic signed [11:0] s5_term1 [2][2][4];
  logic signed [11:0] s5_term5 [2][2][4];
  logic [10:0]       s5_z [2][2][4];

  always_ff @(posedge clk) begin
    logic [6:0] cut;
    s5_valid <= s3b_valid && !rst;
    s5_last  <= s3b_last;
    s5_info  <= s3b_info;
    s5_id2   <= s3b_id2;
    s5_w2    <= s3b_w2;
    // solutions beyond the first four, summed as a balanced tree
    begin
      logic [6:0] excess [8];
      for (int c = 0; c < 2; c++)
        for (int side = 0; side < 2; side++) begin
          excess[4*c + 2*side]     = (s3b_ahead1[c][side][16] > 5'd4) ? 7'(s3b_ahead1[c][side][16] - 5'd4) : 7'd0;
          excess[4*c + 2*side + 1] = (s3b_ahead5[c][side][12] > 5'd4) ? 7'(s3b_ahead5[c][side][12] - 5'd4) : 7'd0;
        end
      cut = ((excess[0] + excess[1]) + (excess[2] + excess[3]))
          + ((excess[4] + excess[5]) + (excess[6] + excess[7]));
    end
    for (int c = 0; c < 2; c++)
      for (int side = 0; side < 2; side++) begin
        logic [3:0]        keep1, keep5;
        logic signed [6:0] e12 [4];
        logic signed [5:0] e23 [4];
        logic [3:0]        source1 [4], source5 [4];
        for (int i = 0; i < 4; i++) begin
          keep1[i]   = 1'b0;
          keep5[i]   = 1'b0;
          e12[i]     = '0;
          e23[i]     = '0;
          source1[i] = '0;
          source5[i] = '0;
          for (int n = 0; n < 16; n++)
            if (s3b_pass1[c][side][n] && s3b_ahead1[c][side][n] == 5'(i)) begin
              keep1[i]   = 1'b1;
              e12[i]     = e12[i] | s3b_e12[c][side][n];
              source1[i] = source1[i] | 4'(n);
            end
          for (int n = 0; n < 12; n++)
            if (s3b_pass5[c][side][n] && s3b_ahead5[c][side][n] == 5'(i)) begin
              keep5[i]   = 1'b1;
              e23[i]     = e23[i] | s3b_e23[c][side][n];
              source5[i] = source5[i] | 4'(n);
            end
        end
        s5_keep1[c][side] <= keep1;
        s5_keep5[c][side] <= keep5;
        s5_e23[c][side]   <= e23;
        for (int i = 0; i < 4; i++) begin
          s5_addr1[c][side][i] <= {s3b_info.space, 6'(s3b_c1[c] + 8'(source1[i][3:2]) + 8'sd16), source1[i][1]};
          s5_addr5[c][side][i] <= {s3b_info.space, 6'(s3b_c5[c] + 8'(source5[i][3:2]) + 8'sd16), source5[i][1]};
          s5_term1[c][side][i] <= (12'(e12[i]) <<< 4) + (12'(e12[i]) <<< 2) + 12'(e12[i]);
          s5_term5[c][side][i] <= (12'(e23[i]) <<< 5) + (12'(e23[i]) <<< 3) + 12'(e23[i]);
          s5_z[c][side][i]     <= 11'(e23[i][5] ? 6'(-e23[i]) : 6'(e23[i])) << 5;
        end
      end
    solution_overflow <= (rst || !s3b_valid) ? 8'd0 : 8'(cut);
  end

  // matches, index side * 32 + combination * 16 + layer 1 entry * 4 + layer 5 entry, so the
  // index follows the order that breaks ties
  logic              s6_valid, s6_last;
  info_t             s6_info;
  hit_id_t           s6_id2;
  logic signed [9:0] s6_w2 [2][2];
  logic signed [5:0] s6_e23 [2][2][4];
  logic [8:0]        s6_addr1 [2][2][4];
  logic [8:0]        s6_addr5 [2][2][4];
  logic [63:0]       s6_match;
  logic [10:0]       s6_score [64];

  always_ff @(posedge clk) begin
    logic signed [12:0] m;
    s6_valid   <= s5_valid && !rst;
    s6_last    <= s5_last;
    s6_info    <= s5_info;
    s6_id2     <= s5_id2;
    s6_w2      <= s5_w2;
    s6_e23     <= s5_e23;
    s6_addr1   <= s5_addr1;
    s6_addr5   <= s5_addr5;
    for (int side = 0; side < 2; side++)
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < 4; i++)
          for (int j = 0; j < 4; j++) begin
            int n;
            n = 32*side + 16*c + 4*i + j;
            m = 13'(s5_term1[c][side][i]) + 13'(s5_term5[c][side][j]);
            s6_score[n] <= (m[12] ? 11'(-m) : 11'(m)) + s5_z[c][side][j];
            s6_match[n] <= s5_keep1[c][side][i] && s5_keep5[c][side][j]
                           && (m >= -LIMIT_L) && (m <= LIMIT_L);
          end
  end

  // smallest S, earliest on a tie
  function automatic logic later_wins(logic early_ok, logic [10:0] early_score, logic late_ok,
                                      logic [10:0] late_score);
    return late_ok && (!early_ok || late_score < early_score);
  endfunction

  typedef struct packed {
    logic        ok;
    logic [10:0] score;
    logic [5:0]  pick;
  } match_t;

  // the winner of four is found from their six pairwise compares in one level
  function automatic match_t best_of_four(match_t m0, match_t m1, match_t m2, match_t m3);
    match_t m [4];
    match_t best;
    m[0] = m0;
    m[1] = m1;
    m[2] = m2;
    m[3] = m3;
    best = '0;
    for (int i = 0; i < 4; i++) begin
      logic wins;
      wins = m[i].ok;
      for (int j = 0; j < 4; j++) begin
        if (j < i && m[j].ok && m[j].score <= m[i].score)
          wins = 1'b0;
        if (j > i && m[j].ok && m[j].score < m[i].score)
          wins = 1'b0;
      end
      if (wins)
        best = best | m[i];
    end
    if (!(m0.ok || m1.ok || m2.ok || m3.ok))
      best = m0;
    return best;
  endfunction

  // the 64 matches down to four in one stage, two compare levels deep
  logic              s8c_valid, s8c_last;
  info_t             s8c_info;
  hit_id_t           s8c_id2;
  logic signed [9:0] s8c_w2 [2][2];
  logic signed [5:0] s8c_e23 [2][2][4];
  logic [8:0]        s8c_addr1 [2][2][4];
  logic [8:0]        s8c_addr5 [2][2][4];
  match_t            s8_match [4];

  always_ff @(posedge clk) begin
    match_t m [64];
    match_t group_best [16];
    for (int n = 0; n < 64; n++)
      m[n] = '{ok: s6_match[n], score: s6_score[n], pick: 6'(n)};
    for (int g = 0; g < 16; g++)
      group_best[g] = best_of_four(m[4*g], m[4*g+1], m[4*g+2], m[4*g+3]);
    for (int g = 0; g < 4; g++)
      s8_match[g] <= best_of_four(group_best[4*g], group_best[4*g+1], group_best[4*g+2], group_best[4*g+3]);
    s8c_valid <= s6_valid && !rst;
    s8c_last  <= s6_last;
    s8c_info  <= s6_info;
    s8c_id2   <= s6_id2;
    s8c_w2    <= s6_w2;
    s8c_e23   <= s6_e23;
    s8c_addr1 <= s6_addr1;
    s8c_addr5 <= s6_addr5;
  end

  // best of the slot, then best of the candidate
  logic              slot_ok;
  logic [10:0]       slot_score;
  logic [5:0]        slot_pick;

  always_comb begin
    match_t slot_best;
    slot_best  = best_of_four(s8_match[0], s8_match[1], s8_match[2], s8_match[3]);
    slot_ok    = slot_best.ok;
    slot_score = slot_best.score;
    slot_pick  = slot_best.pick;
  end

  logic              first_slot;
  logic              update;
  logic              side, combination;
  logic [1:0]        entry1, entry5;
  logic [7:0]        slot_cost;
  logic              best_ok;
  logic [10:0]       best_score;
  logic [2:0]        best_signs;
  logic signed [9:0] best_w2;
  logic signed [5:0] best_e23;
  hit_id_t           best_id2;
  logic [8:0]        best_addr1, best_addr5;
  logic [3:0]        best_bucket;
  logic [4:0]        best_quality;
  logic              s8_done;
  info_t             s8_info;

  always_comb begin
    side        = slot_pick[5];
    combination = slot_pick[4];
    entry1      = slot_pick[3:2];
    entry5      = slot_pick[1:0];
    update      = s8c_valid && (first_slot || later_wins(best_ok, best_score, slot_ok, slot_score));
    slot_cost   = s8c_info.r_cost[combination] + 8'(slot_score >> 4);
    id1_addr    = update ? s8c_addr1[combination][side][entry1] : best_addr1;
    id5_addr    = update ? s8c_addr5[combination][side][entry5] : best_addr5;
  end

  always_ff @(posedge clk) begin
    if (rst)
      first_slot <= 1'b1;
    else if (s8c_valid)
      first_slot <= s8c_last;
    if (update) begin
      best_ok      <= slot_ok;
      best_score   <= slot_score;
      best_signs   <= s8c_info.signs[combination];
      best_w2      <= s8c_w2[combination][side];
      best_e23     <= s8c_e23[combination][side][entry5];
      best_id2     <= s8c_id2;
      best_addr1   <= id1_addr;
      best_addr5   <= id5_addr;
      best_bucket  <= (slot_cost >> 3) > 8'd15 ? 4'd15 : 4'(slot_cost >> 3);
      best_quality <= (slot_cost >> 2) > 8'd31 ? 5'd31 : 5'(slot_cost >> 2);
    end
    s8_done <= s8c_valid && s8c_last && !rst;
    s8_info <= s8c_info;
  end

  // seed, with the stereo IDs of layers 1 and 5 straight from the ID memories
  assign seed_valid  = s8_done && best_ok;
  assign seed_index  = s8_info.index;
  assign seed_bucket = best_bucket;
  assign seed_fields = {best_signs, 8'(best_w2 >>> 2), 6'(best_e23 >>> 1), best_quality};
  assign seed_ids[0] = s8_info.inner;
  assign seed_ids[1] = s8_info.middle;
  assign seed_ids[2] = s8_info.outer;
  assign seed_ids[3] = id1_data;
  assign seed_ids[4] = best_id2;
  assign seed_ids[5] = id5_data;

endmodule

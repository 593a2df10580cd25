// Circle steps of the coincidence engine: step examination, step lanes and the exact circle test.
//
// Two steps per middle hit run down a short pipeline that cuts the inner and outer windows out
// of the axial bit arrays, marks the inner solutions with a partner in the step's band of bin
// sums, and finds the first of them. The head step is examined once per cycle and goes whole
// to the lowest free lane, which walks its pairs (inner bin, inner slot, outer bin, outer slot)
// one per cycle, reads both slot stores and tests R and K exactly.
module engine_steps import seeder_pkg::*; #(
  parameter int VARIANT = 0,
  localparam int P = step_lanes(VARIANT)
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [4:0]      middle_count,
  output logic [3:0]      middle_addr,
  input  hit_id_t         middle_id,
  input  logic [4:0]      middle_rho,
  input  logic [4:0]      middle_d,
  input  logic [4:0]      first_rho,
  input  logic [383:0]    inner_bins,
  input  logic [383:0]    outer_bins,
  input  logic            inner_pending,
  input  logic [5:0]      inner_pending_cell,
  input  logic [7:0]      inner_pending_bins,
  input  logic            outer_pending,
  input  logic [5:0]      outer_pending_cell,
  input  logic [7:0]      outer_pending_bins,
  output logic [5:0]      inner_cell [P],
  output logic [5:0]      outer_cell [P],
  input  hit_id_t         inner_id [P][2],
  input  hit_id_t         outer_id [P][2],
  input  logic [4:0]      inner_d  [P][2],
  input  logic [4:0]      outer_d  [P][2],
  output logic [P-1:0]    cand_valid,
  output step_candidate_t cand [P],
  output logic [7:0]      unfinished,
  output logic            done
);

  localparam int W      = window_cells(VARIANT);
  localparam int T_R    = tol_r(VARIANT);
  localparam int T_K    = tol_k(VARIANT);
  localparam int NB     = 4 * (2*W + 1);
  localparam int WINDOW = 2 * NB;
  localparam int AW     = $clog2(NB);

  // band of bin sums a + b - 8W for the middle solution e2 = s2*d2: lo(e2) to lo(e2) + span - 1
  function automatic int band_low(int e2);  return (49 - T_R + 2*e2) >>> 4; endfunction
  function automatic int band_high(int e2); return (64 + T_R + 2*e2) >>> 4; endfunction

  function automatic int widest_band();
    int widest = 0;
    for (int e2 = -31; e2 <= 31; e2++)
      if (band_high(e2) - band_low(e2) + 1 > widest)
        widest = band_high(e2) - band_low(e2) + 1;
    return widest;
  endfunction

  localparam int LO_MIN   = band_low(-31);
  localparam int LO_MAX   = band_low(31);
  localparam int SPAN_MAX = widest_band();
  localparam int SPAN_W   = SPAN_MAX > 8 ? 16 : 8;
  localparam int LW       = 4 * SPAN_W;
  localparam int GW       = NB + SPAN_MAX - 1;
  // reversed outer window shifted by lo: G[j] = outer bin 8W + lo + SPAN_MAX - 1 - j
  localparam int PAD      = SPAN_MAX - 4 + LO_MAX;
  localparam int RW       = PAD + NB + SPAN_MAX + LO_MAX - LO_MIN + 1;

  typedef logic [NB-1:0] bins_t;
  typedef logic [GW-1:0] gbins_t;
  typedef logic [LW-1:0] local_t;

  typedef struct packed {
    hit_id_t           id;
    logic [4:0]        rho;
    logic [4:0]        d;
    logic              minus;
    logic signed [5:0] e2;
    logic signed [4:0] lo;
    logic [3:0]        offset;
    logic              full;
    logic [5:0]        base;
    logic [7:0]        obase;
    // R, K and K + 3R of the step's first bins, filled in stage 1 (see the test)
    logic signed [11:0] r;
    logic signed [11:0] k;
    logic [3:0][13:0]  c;
  } step_info_t;

  // An inner bin as the lanes use it: its cell, its side, the outer bin of its first sum,
  // and the parts of R, K and K + 3R that do not depend on the outer bin (see the test).
  typedef struct packed {
    logic [5:0]         inner;
    logic               minus1;
    logic [7:0]         obase;
    logic signed [11:0] r;
    logic signed [11:0] k;
    logic signed [13:0] c;
  } item_t;

  // one pair: inner and outer slot and the outer bin's place in the band
  typedef struct packed {
    logic       si, so;
    logic [3:0] n;
  } pick_t;

  // ---------------------------------------------------------------------------------------
  // event control, count 0 in logical test cycle 0
  logic       active, examining, testing;
  logic [5:0] count;
  logic [5:0] steps, issued, examined;
  logic       take, issuing;
  logic [7:0] enable;
  logic [5:0] steps_now, issue_now;

  assign steps_now = start ? {middle_count, 1'b0} : steps;
  assign issue_now = start ? '0 : issued;
  assign issuing   = (start || (active && enable[7])) && issue_now < steps_now;

  always_ff @(posedge clk) begin
    if (start) begin
      active    <= 1'b1;
      steps     <= {middle_count, 1'b0};
      count     <= '0;
      examining <= 1'b0;
      testing   <= 1'b0;
    end else if (active) begin
      count     <= count + 1'b1;
      examining <= count >= 6'd1 && count <= 6'd36;
      testing   <= count >= 6'd2 && count <= 6'd37;
      if (count == 6'd41)
        active <= 1'b0;
    end
    if (start || !active) begin
      issued      <= 6'(issuing);
      middle_addr <= '0;
    end else if (issuing) begin
      issued      <= issued + 1'b1;
      middle_addr <= 4'((issued + 1'b1) >> 1);
    end
    if (rst) begin
      active      <= 1'b0;
      examining   <= 1'b0;
      testing     <= 1'b0;
      issued      <= '0;
      middle_addr <= '0;
    end
  end

  assign done = active && count == 6'd41;

  // cells rho_m - W to rho_m + W of an axial array, shifted by whole cells, largest step first
  function automatic logic [WINDOW-1:0] window_of(logic [383:0] array, logic [4:0] rho);
    logic [383:0] shifted;
    shifted = array >> (8*(8-W));
    for (int stage = 4; stage >= 0; stage--)
      if (rho[stage])
        shifted = shifted >> (8 << stage);
    return shifted[WINDOW-1:0];
  endfunction

  // the window cells of a write in flight, placed around the middle cell rho
  function automatic logic [WINDOW-1:0] landing(logic pending, logic [5:0] written, logic [7:0] solutions,
                                                logic [4:0] rho);
    logic [WINDOW-1:0] window;
    logic [6:0]        place;
    window = '0;
    place  = 7'(written) - 7'(rho) - 7'(8 - W);
    for (int j = 0; j <= 2*W; j++)
      if (pending && place == 7'(j))
        window[8*j +: 8] = solutions;
    return window;
  endfunction

  // ---------------------------------------------------------------------------------------
  // stage 0: the middle solution and the two windows
  step_info_t info0;
  bins_t      iw0, iw1, ow0, ow1;

  // The last write of the routing window (cycle 47) reaches the arrays only at the end of the
  // start cycle, in which step 0 cuts its windows, so a write in flight then is added to them.
  // It is placed from the first middle hit's rho, which is kept in a register, so that it does
  // not wait for the middle list read. The landing windows are kept apart so that each joins
  // its window in the shifter's last LUT instead of adding a level after it.
  (* keep *) logic [WINDOW-1:0] inner_landing, outer_landing;

  assign inner_landing = landing(start && inner_pending, inner_pending_cell, inner_pending_bins, first_rho);
  assign outer_landing = landing(start && outer_pending, outer_pending_cell, outer_pending_bins, first_rho);

  always_comb begin
    logic [WINDOW-1:0] inner_window, outer_window;
    int e2;
    e2           = issue_now[0] ? -int'(middle_d) : int'(middle_d);
    info0        = '0;
    info0.id     = middle_id;
    info0.rho    = middle_rho;
    info0.d      = middle_d;
    info0.minus  = issue_now[0];
    info0.e2     = 6'(e2);
    info0.lo     = 5'(band_low(e2));
    info0.offset = 4'(LO_MAX - band_low(e2));
    info0.full   = band_high(e2) - band_low(e2) + 1 == SPAN_MAX;
    info0.base   = 6'(middle_rho) + 6'(8 - W);
    info0.obase  = 8'(4*info0.base) + 8'(8*W) + 8'(band_low(e2));
    inner_window = window_of(inner_bins, middle_rho);
    outer_window = window_of(outer_bins, middle_rho);
    for (int a = 0; a < NB; a++) begin
      iw0[a] = inner_window[8*(a/4) + a%4] | inner_landing[8*(a/4) + a%4];
      iw1[a] = inner_window[8*(a/4) + 4 + a%4] | inner_landing[8*(a/4) + 4 + a%4];
      ow0[a] = outer_window[8*(a/4) + a%4] | outer_landing[8*(a/4) + a%4];
      ow1[a] = outer_window[8*(a/4) + 4 + a%4] | outer_landing[8*(a/4) + 4 + a%4];
    end
  end

  // the landing place takes the first middle hit's rho from first_rho
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && start && middle_count != 0 && (inner_pending || outer_pending) && middle_rho != first_rho)
      $error("engine_steps: first middle hit at rho %0d, first_rho %0d", middle_rho, first_rho);
`endif

  logic       valid0;
  step_info_t info1;
  bins_t      in1_0, in1_1, in1_any, out1_0, out1_1, out1_any;

  always_ff @(posedge clk)
    if (enable[0]) begin
      valid0   <= issuing;
      info1    <= info0;
      in1_0    <= iw0;
      in1_any  <= iw0 | iw1;
      in1_1    <= iw1;
    end

  always_ff @(posedge clk)
    if (enable[1]) begin
      out1_0   <= ow0;
      out1_1   <= ow1;
      out1_any <= ow0 | ow1;
    end

  // ---------------------------------------------------------------------------------------
  // stage 1: inner solutions with a partner in the band. The band's OR does not depend on
  // the shift, so it is formed on the reversed window and shifted with it.
  gbins_t g0, g1;
  bins_t  m0, m1, m_any;

  always_comb begin
    logic [RW-1:0] reversed0, reversed1, reversed_any, band;
    reversed0    = '0;
    reversed1    = '0;
    reversed_any = '0;
    for (int u = 0; u < NB; u++) begin
      reversed0[PAD + u]    = out1_0[NB-1-u];
      reversed1[PAD + u]    = out1_1[NB-1-u];
      reversed_any[PAD + u] = out1_any[NB-1-u];
    end
    for (int v = 0; v < RW; v++) begin
      band[v] = info1.full && reversed_any[v];
      for (int n = 0; n < SPAN_MAX - 1; n++)
        if (v + SPAN_MAX - 1 - n < RW)
          band[v] |= reversed_any[v + SPAN_MAX - 1 - n];
    end
    for (int stage = 3; stage >= 0; stage--)
      if (info1.offset[stage]) begin
        reversed0 = reversed0 >> (1 << stage);
        reversed1 = reversed1 >> (1 << stage);
        band      = band >> (1 << stage);
      end
    g0 = gbins_t'(reversed0);
    g1 = gbins_t'(reversed1);
    m0    = in1_0 & bins_t'(band);
    m1    = in1_1 & bins_t'(band);
    m_any = in1_any & bins_t'(band);
    // The minus step of a hit with d = 0 has no solution. Its bins are cleared here rather than
    // in stage 0, where the window's last LUT takes the landing write instead.
    if (info1.minus && info1.d == 5'd0) begin
      m0    = '0;
      m1    = '0;
      m_any = '0;
    end
  end

  // the step's part of R, K and K + 3R, and the latter for each place q1 of the inner bin
  step_info_t info1_sums;

  always_comb begin
    logic signed [13:0] r, k;
    r = 14'(16 * int'(info1.lo) - 2 * int'(info1.e2));
    k = 14'(16 * (8*W + int'(info1.lo)));
    info1_sums   = info1;
    info1_sums.r = 12'(r);
    info1_sums.k = 12'(k);
    for (int q1 = 0; q1 < 4; q1++)
      info1_sums.c[q1] = k + r + (r <<< 1) - 14'(64 * q1) + 14'(q1 < 2 ? 2 : 0);
  end

  logic       valid1;
  step_info_t info2;
  gbins_t     g2_0, g2_1;
  bins_t      m2_0, m2_1, any2;

  always_ff @(posedge clk)
    if (enable[2]) begin
      valid1 <= !start && valid0;
      info2  <= info1_sums;
      g2_0   <= g0;
      g2_1   <= g1;
    end

  always_ff @(posedge clk)
    if (enable[3]) begin
      m2_0   <= m0;
      m2_1   <= m1;
    end

  // Stage 2 runs three searches on the mask at once, so each search reads its own copy of it
  // (any2 the carry chains, the copies the pick of the first bin and the block counts). The
  // keep attribute stops synthesis from merging them, and so from mixing the searches.
  bins_t any2_pick, any2_count;

  (* keep *) always_ff @(posedge clk)
    if (enable[3]) begin
      any2       <= m_any;
      any2_pick  <= m_any;
      any2_count <= m_any;
    end

  // ---------------------------------------------------------------------------------------
  // local pairs of one inner bin: bit 2*SPAN_W*si + 2*n + so, in test order
  function automatic local_t local_pairs(logic in0, logic in1, logic [SPAN_MAX-1:0] out0,
                                         logic [SPAN_MAX-1:0] out1, logic full);
    local_t pairs = '0;
    for (int n = 0; n < SPAN_MAX; n++) begin
      logic use_n;
      use_n = n < SPAN_MAX - 1 || full;
      pairs[2*n]                = in0 && use_n && out0[n];
      pairs[2*n + 1]            = in0 && use_n && out1[n];
      pairs[2*SPAN_W + 2*n]     = in1 && use_n && out0[n];
      pairs[2*SPAN_W + 2*n + 1] = in1 && use_n && out1[n];
    end
    return pairs;
  endfunction

  // Slot bits of inner bin a and its outer bins in increasing b, G[a + SPAN_MAX - 1 - n] for
  // n = 0, 1, ..., picked by the one-hot of a
  typedef struct packed {
    logic                in0, in1;
    logic [SPAN_MAX-1:0] out0, out1;
  } raw_t;

  function automatic raw_t raw_onehot(bins_t hot, bins_t in0, bins_t in1, gbins_t out0,
                                      gbins_t out1);
    raw_t raw;
    raw.in0 = |(hot & in0);
    raw.in1 = |(hot & in1);
    for (int n = 0; n < SPAN_MAX; n++) begin
      raw.out0[n] = 1'b0;
      raw.out1[n] = 1'b0;
      for (int a = 0; a < NB; a++) begin
        raw.out0[n] |= hot[a] && out0[a + SPAN_MAX - 1 - n];
        raw.out1[n] |= hot[a] && out1[a + SPAN_MAX - 1 - n];
      end
    end
    return raw;
  endfunction

  function automatic local_t local_of(raw_t raw, logic full);
    return local_pairs(raw.in0, raw.in1, raw.out0, raw.out1, full);
  endfunction

  // A bin's pairs are taken in two steps. When the bin becomes the one after next, its
  // block of eight bins is picked from its one-hot, with the G bits that the block's bins
  // can reach, and when it becomes the next bin, the bin is picked within the block.
  localparam int BLOCKS = (NB + 7) / 8;
  localparam int CW     = SPAN_MAX + 7;

  typedef struct packed {
    logic [7:0]    in0, in1;
    logic [CW-1:0] out0, out1;
  } coarse_t;

  function automatic coarse_t coarse_onehot(logic [BLOCKS-1:0] block, bins_t in0, bins_t in1,
                                            gbins_t out0, gbins_t out1);
    coarse_t coarse = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      for (int j = 0; j < 8; j++)
        if (8*k + j < NB) begin
          coarse.in0[j] |= block[k] && in0[8*k + j];
          coarse.in1[j] |= block[k] && in1[8*k + j];
        end
      for (int j = 0; j < CW; j++)
        if (8*k + j < GW) begin
          coarse.out0[j] |= block[k] && out0[8*k + j];
          coarse.out1[j] |= block[k] && out1[8*k + j];
        end
    end
    return coarse;
  endfunction

  function automatic logic [1:0] saturated(logic [1:0] a, logic [1:0] b);
    return 3'(a) + 3'(b) > 3'd3 ? 2'd3 : a + b;
  endfunction

  // One-hot of the block that holds the third bin, from counts of the bins saturated at 3:
  // a tree within each block and a prefix over the blocks, both of logarithmic depth.
  function automatic logic [BLOCKS-1:0] third_block(bins_t bits);
    logic [8*BLOCKS-1:0] padded;
    logic [1:0]          tally [8*BLOCKS];
    logic [1:0]          total [BLOCKS];
    logic [BLOCKS-1:0]   block;
    padded = (8*BLOCKS)'(bits);
    for (int i = 0; i < 8*BLOCKS; i++)
      tally[i] = 2'(padded[i]);
    for (int width = 1; width < 8; width *= 2)
      for (int i = 0; i < 8*BLOCKS; i += 2*width)
        tally[i] = saturated(tally[i], tally[i + width]);
    for (int k = 0; k < BLOCKS; k++)
      total[k] = tally[8*k];
    for (int step = 1; step < BLOCKS; step *= 2)
      for (int k = BLOCKS - 1; k >= step; k--)
        total[k] = saturated(total[k], total[k - step]);
    for (int k = 0; k < BLOCKS; k++)
      block[k] = total[k] == 2'd3 && (k == 0 || total[k-1] != 2'd3);
    return block;
  endfunction

  function automatic logic [BLOCKS-1:0] blocks_of(bins_t bits);
    logic [BLOCKS-1:0] block = '0;
    for (int a = 0; a < NB; a++)
      block[a / 8] |= bits[a];
    return block;
  endfunction

  // The searches below compare each bit with the OR of the bits under it instead of carrying
  // a running OR, which synthesis would keep as a serial chain.
  function automatic logic [BLOCKS-1:0] lowest_of_blocks(logic [BLOCKS-1:0] any);
    logic [BLOCKS-1:0] block;
    for (int k = 0; k < BLOCKS; k++)
      block[k] = any[k] && (any & BLOCKS'((1 << k) - 1)) == '0;
    return block;
  endfunction

  function automatic logic [BLOCKS-1:0] lowest_block(bins_t bits);
    return lowest_of_blocks(blocks_of(bits));
  endfunction

  // The lowest bin of a mask, given the lowest block that holds one, is found within that
  // block alone, so no search runs over the whole mask.
  function automatic bins_t without_lowest(bins_t bits, logic [BLOCKS-1:0] block);
    logic [8*BLOCKS-1:0] padded;
    bins_t               left;
    padded = (8*BLOCKS)'(bits);
    left   = bits;
    for (int k = 0; k < BLOCKS; k++)
      for (int j = 0; j < 8; j++)
        if (8*k + j < NB && block[k] && (padded[8*k +: 8] & 8'((1 << j) - 1)) == '0)
          left[8*k + j] = 1'b0;
    return left;
  endfunction

  function automatic logic [AW-1:0] index_in(bins_t bits, logic [BLOCKS-1:0] block);
    logic [8*BLOCKS-1:0] padded;
    logic [7:0]          members;
    logic [AW-1:0]       index;
    padded  = (8*BLOCKS)'(bits);
    members = '0;
    index   = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      if (block[k])
        index |= AW'(8*k);
      members |= block[k] ? padded[8*k +: 8] : 8'd0;
    end
    index[2] = members[3:0] == '0;
    index[1] = members[1:0] == '0 && (members[3:2] != '0 || members[5:4] == '0);
    index[0] = !members[0] && (members[1] || !members[2] && (members[3] || !members[4] && (members[5] || !members[6])));
    return index;
  endfunction

  // lowest block of a mask once its lowest bin is taken, given the lowest block before
  function automatic logic [BLOCKS-1:0] block_after(bins_t bits, logic [BLOCKS-1:0] block);
    logic [8*BLOCKS-1:0] padded;
    logic [BLOCKS-1:0]   above;
    logic                stays;
    padded = (8*BLOCKS)'(bits);
    stays  = 1'b0;
    for (int k = 0; k < BLOCKS; k++)
      stays |= block[k] && at_least_two(local_t'(padded[8*k +: 8]));
    above = blocks_of(bits) & ~block;
    return stays ? block : lowest_of_blocks(above);
  endfunction

  // Slot bits of the lowest bin of a mask. Each block picks its own lowest bin while the
  // lowest block is found, so the pick does not wait for a search over the whole mask.
  function automatic raw_t raw_lowest(bins_t bits, bins_t in0, bins_t in1, gbins_t out0,
                                      gbins_t out1);
    logic [8*BLOCKS-1:0] padded;
    logic [BLOCKS-1:0]   block;
    raw_t                raw, part;
    logic                first;
    padded = (8*BLOCKS)'(bits);
    block  = lowest_block(bits);
    raw    = '0;
    for (int k = 0; k < BLOCKS; k++) begin
      part = '0;
      for (int j = 0; j < 8; j++)
        if (8*k + j < NB) begin
          first     = padded[8*k + j] && (padded[8*k +: 8] & 8'((1 << j) - 1)) == '0;
          part.in0 |= first && in0[8*k + j];
          part.in1 |= first && in1[8*k + j];
          for (int n = 0; n < SPAN_MAX; n++) begin
            part.out0[n] |= first && out0[8*k + j + SPAN_MAX - 1 - n];
            part.out1[n] |= first && out1[8*k + j + SPAN_MAX - 1 - n];
          end
        end
      raw |= block[k] ? part : '0;
    end
    return raw;
  endfunction

  // at least two bits set, on groups of four and a tree over the groups
  function automatic logic at_least_two(local_t bits);
    localparam int GROUPS = LW / 4;
    logic [GROUPS-1:0] any, two;
    for (int g = 0; g < GROUPS; g++) begin
      any[g] = bits[4*g +: 4] != '0;
      two[g] = bits[4*g] && (bits[4*g + 1] || bits[4*g + 2] || bits[4*g + 3])
               || bits[4*g + 1] && (bits[4*g + 2] || bits[4*g + 3]) || bits[4*g + 2] && bits[4*g + 3];
    end
    for (int width = 1; width < GROUPS; width *= 2)
      for (int g = 0; g + width < GROUPS; g += 2*width) begin
        two[g] = two[g] || two[g + width] || any[g] && any[g + width];
        any[g] = any[g] || any[g + width];
      end
    return two[0];
  endfunction

  function automatic local_t pairs_fine(coarse_t coarse, logic [2:0] fine, logic full);
    logic [SPAN_MAX-1:0] out0_bits, out1_bits;
    logic [CW-1:0]       shifted0, shifted1;
    logic [7:0]          inner0, inner1;
    shifted0 = coarse.out0;
    shifted1 = coarse.out1;
    inner0   = coarse.in0;
    inner1   = coarse.in1;
    for (int stage = 2; stage >= 0; stage--)
      if (fine[stage]) begin
        shifted0 = shifted0 >> (1 << stage);
        shifted1 = shifted1 >> (1 << stage);
        inner0   = inner0 >> (1 << stage);
        inner1   = inner1 >> (1 << stage);
      end
    for (int n = 0; n < SPAN_MAX; n++) begin
      out0_bits[n] = shifted0[SPAN_MAX - 1 - n];
      out1_bits[n] = shifted1[SPAN_MAX - 1 - n];
    end
    return local_pairs(inner0[0], inner1[0], out0_bits, out1_bits, full);
  endfunction

  function automatic bins_t lowest_bin(bins_t bits);
    return bits & (~bits + 1'b1);
  endfunction

  function automatic logic [AW-1:0] encode(bins_t hot);
    logic [AW-1:0] index = '0;
    for (int a = 0; a < NB; a++)
      if (hot[a])
        index |= AW'(a);
    return index;
  endfunction

  // Index of the lowest set bit, found on groups of four bins and blocks of four groups. It is
  // smaller and shallower than the carry chain of lowest_bin followed by an encoder.
  function automatic logic [AW-1:0] first_index(bins_t bits);
    localparam int GROUPS   = (NB + 3) / 4;
    localparam int SECTIONS = (GROUPS + 3) / 4;
    logic [4*GROUPS-1:0]   padded;
    logic [4*SECTIONS-1:0] group_any;
    logic [1:0]            group_low [4*SECTIONS];
    logic [SECTIONS-1:0]   section_any;
    logic [3:0]            section_low [SECTIONS];
    logic [AW-1:0]         index;
    padded    = (4*GROUPS)'(bits);
    group_any = '0;
    for (int g = 0; g < 4*SECTIONS; g++) begin
      group_low[g] = 2'd3;
      if (g < GROUPS) begin
        group_any[g] = padded[4*g +: 4] != '0;
        group_low[g] = padded[4*g] ? 2'd0 : padded[4*g + 1] ? 2'd1 : padded[4*g + 2] ? 2'd2 : 2'd3;
      end
    end
    for (int b = 0; b < SECTIONS; b++) begin
      section_any[b] = group_any[4*b +: 4] != '0;
      section_low[b] = group_any[4*b]     ? {2'd0, group_low[4*b]} :
                       group_any[4*b + 1] ? {2'd1, group_low[4*b + 1]} :
                       group_any[4*b + 2] ? {2'd2, group_low[4*b + 2]} : {2'd3, group_low[4*b + 3]};
    end
    index = '0;
    for (int b = SECTIONS - 1; b >= 0; b--)
      if (section_any[b])
        index = AW'({b, section_low[b]});
    return index;
  endfunction

  // with a = 4*c + q1: 16*(lo - q1) - 2*e2 + minus1, 16*(8W + lo - 2a + q1) - minus1, and
  // the first plus three times the second without minus1 and with 2*minus1
  function automatic item_t item_of(logic [AW-1:0] a, step_info_t info);
    item_t      item;
    logic [1:0] q1;
    q1 = a[1:0];
    item.inner  = info.base + 6'(a >> 2);
    item.minus1 = !a[1];
    item.obase  = info.obase - 8'(a);
    item.r      = info.r + 12'(q1 < 2 ? 1 - 16 * int'(q1) : -16 * int'(q1));
    item.k      = info.k - 12'({a >> 2, 1'b0, q1, 3'b000, item.minus1});
    item.c      = signed'(info.c[q1]) - 14'({a >> 2, 7'b0});
    return item;
  endfunction

  // index of the first pair, on groups of four pairs and sections of four groups
  function automatic pick_t first_pair(local_t pairs);
    logic [63:0] padded;
    logic [15:0] group_any;
    logic [1:0]  group_low [16];
    logic [3:0]  section_any;
    logic [3:0]  section_low [4];
    logic [5:0]  index;
    padded = 64'(pairs);
    for (int g = 0; g < 16; g++) begin
      group_any[g] = padded[4*g +: 4] != '0;
      group_low[g] = padded[4*g] ? 2'd0 : padded[4*g + 1] ? 2'd1 : padded[4*g + 2] ? 2'd2 : 2'd3;
    end
    for (int b = 0; b < 4; b++) begin
      section_any[b] = group_any[4*b +: 4] != '0;
      section_low[b] = group_any[4*b]     ? {2'd0, group_low[4*b]} :
                       group_any[4*b + 1] ? {2'd1, group_low[4*b + 1]} :
                       group_any[4*b + 2] ? {2'd2, group_low[4*b + 2]} : {2'd3, group_low[4*b + 3]};
    end
    index = '0;
    for (int b = 3; b >= 0; b--)
      if (section_any[b])
        index = {2'(b), section_low[b]};
    return '{si: SPAN_W == 8 ? index[4] : index[5], so: index[0],
             n: SPAN_W == 8 ? 4'(index[3:1]) : index[4:1]};
  endfunction

  // ---------------------------------------------------------------------------------------
  // stage 2: first and second inner bin, pairs of the first
  (* keep *) bins_t rest1;
  bins_t hot1, rest2;
  raw_t  raw0;

  always_comb begin
    rest1  = any2 & (any2 - 1'b1);
    hot1   = lowest_bin(rest1);
    rest2  = rest1 & (rest1 - 1'b1);
    raw0   = raw_lowest(any2_pick, m2_0, m2_1, g2_0, g2_1);
  end

  logic          valid2, has3, second3;
  step_info_t    info3;
  gbins_t        g3_0, g3_1;
  bins_t         m3_0, m3_1, hot3_1, rest3;
  logic [BLOCKS-1:0] block3;
  logic [AW-1:0] bin3_0;
  raw_t          raw3_0;

  always_ff @(posedge clk)
    if (enable[6]) begin
      valid2   <= !start && valid1;
      has3     <= any2_count != '0;
      second3  <= rest1 != '0;
      bin3_0   <= first_index(any2_pick);
      raw3_0   <= raw0;
    end

  always_ff @(posedge clk)
    if (enable[4]) begin
      info3    <= info2;
      g3_0     <= g2_0;
      g3_1     <= g2_1;
    end

  always_ff @(posedge clk)
    if (enable[5]) begin
      m3_0     <= m2_0;
      m3_1     <= m2_1;
      hot3_1   <= hot1;
      rest3    <= rest2;
      block3   <= third_block(any2_count);
    end

  // ---------------------------------------------------------------------------------------
  // stage 3: examination in logical cycle count - 2, handing the step to the lowest free lane
  logic [P-1:0] busy, load;
  local_t       pairs3_1;
  pick_t        load_pick;
  local_t       load_rest;

  // The second bin's slot bits are kept as a signal of their own, so that the mapper builds
  // the pick from the one-hot as a shallow tree instead of folding the pair mask into it.
  (* keep *) raw_t raw3_1;

  assign raw3_1   = raw_onehot(hot3_1, m3_0, m3_1, g3_0, g3_1);
  assign pairs3_1 = local_of(raw3_1, info3.full);

  // lane choice, written flat so that take and each load are a few levels from the busy flags
  always_comb begin
    logic lower_busy;
    take       = examining && valid2 && (!has3 || !(&busy));
    lower_busy = 1'b1;
    for (int lane = 0; lane < P; lane++) begin
      load[lane] = examining && valid2 && has3 && !busy[lane] && lower_busy;
      lower_busy = lower_busy && busy[lane];
    end
  end

  // Each group of stage registers, and the issue counter, takes its enable from its own
  // copies of the flags that decide the advance, because a single enable net would reach
  // over a thousand flip-flops across the whole stage. The keep attributes stop synthesis
  // from merging the copies.
  logic [P-1:0] busy_next;

  for (genvar group = 0; group < 8; group++) begin : enables
    logic         valid_copy, has_copy, examining_copy;
    logic [P-1:0] busy_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (enable[group]) begin
        valid_copy <= !start && valid1;
        has_copy   <= any2_count != '0;
      end
      examining_copy <= start ? 1'b0 : active ? count >= 6'd1 && count <= 6'd36 : examining_copy;
      busy_copy      <= start ? '0 : busy_next;
      if (rst) begin
        examining_copy <= 1'b0;
        busy_copy      <= '0;
      end
    end

    assign enable[group] = start || !valid_copy || examining_copy && (!has_copy || !(&busy_copy));

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst && started) begin
        if (valid_copy !== valid2)
          $error("engine_steps: group %0d valid copy %b, stage 2 holds %b", group, valid_copy, valid2);
        if (has_copy !== has3)
          $error("engine_steps: group %0d has copy %b, stage 2 holds %b", group, has_copy, has3);
        if (examining_copy !== examining)
          $error("engine_steps: group %0d examining copy %b, examining %b", group, examining_copy, examining);
        if (busy_copy !== busy)
          $error("engine_steps: group %0d busy copy %b, busy %b", group, busy_copy, busy);
      end
`endif
  end

  // The copies are loaded together at start, so they are checked from the first start on.
`ifndef SYNTHESIS
  logic started;

  always_ff @(posedge clk)
    if (rst)
      started <= 1'b0;
    else if (start)
      started <= 1'b1;

  always_ff @(posedge clk)
    if (!rst && started && (any2_pick !== any2 || any2_count !== any2))
      $error("engine_steps: mask copy differs from the mask of stage 2");
`endif

  always_ff @(posedge clk)
    if (start)
      examined <= '0;
    else if (take)
      examined <= examined + 1'b1;

  // ---------------------------------------------------------------------------------------
  // step lanes: the pair under test, the rest of its inner bin, the next bin with its pairs,
  // the index and block of the one after, and the mask of the bins after that, so that a
  // bin with a single pair costs one cycle
  logic          cur_valid [P], more [P];
  pick_t         pick [P];
  item_t         item [P];
  local_t        rest [P], next_pairs [P];
  logic          next_valid [P], after_valid [P];
  logic [AW-1:0] next_a [P], after_a [P];
  coarse_t       after_coarse [P];
  bins_t         pending [P], lane_m0 [P], lane_m1 [P];
  logic [BLOCKS-1:0] pending_block [P];
  gbins_t        lane_g0 [P], lane_g1 [P];
  step_info_t    lane_info [P];
  logic [7:0]    outer_bin [P];

  // the examined step's fields as a lane takes them
  logic          load_more;
  bins_t         load_pending;
  logic [BLOCKS-1:0] load_pending_block;
  item_t         load_item;
  logic [AW-1:0] load_next_a, load_after_a;
  coarse_t       load_after_coarse;

  // The first bin's first pair is searched on its outer bits alone, which are a third of
  // its pair mask in A and less than half in B.
  always_comb begin
    logic [2*SPAN_MAX-1:0] outer, first, later;
    logic [4:0]            index;
    for (int n = 0; n < SPAN_MAX; n++) begin
      outer[2*n]     = raw3_0.out0[n] && (n < SPAN_MAX - 1 || info3.full);
      outer[2*n + 1] = raw3_0.out1[n] && (n < SPAN_MAX - 1 || info3.full);
    end
    first = outer & (~outer + 1'b1);
    later = outer & (outer - 1'b1);
    index = '0;
    for (int j = 0; j < 2*SPAN_MAX; j++)
      if (first[j])
        index |= 5'(j);
    load_pick = '{si: !raw3_0.in0, so: index[0], n: index[4:1]};
    load_rest = '0;
    for (int j = 0; j < 2*SPAN_MAX; j++) begin
      load_rest[j]            = raw3_0.in0 && later[j];
      load_rest[2*SPAN_W + j] = raw3_0.in0 ? raw3_0.in1 && outer[j] : later[j];
    end
    load_more = raw3_0.in0 && raw3_0.in1 || at_least_two(local_t'(outer));
  end

  assign load_item      = item_of(bin3_0, info3);
  assign load_next_a    = encode(hot3_1);
  assign load_after_a   = first_index(rest3);

  // the block of the third bin comes from stage 2
  assign load_after_coarse = coarse_onehot(block3, m3_0, m3_1, g3_0, g3_1);
  assign load_pending       = without_lowest(rest3, block3);
  assign load_pending_block = block_after(rest3, block3);

  for (genvar lane = 0; lane < P; lane++) begin : lanes
    local_t            pairs, others;
    logic              promote, rest_two, next_two;

    pick_t         own_pick;
    logic          own_more;
    item_t         own_item;
    local_t        own_pairs;
    coarse_t       own_after_coarse;

    // the cells go to the slot stores straight from the pair registers
    assign outer_bin[lane]  = item[lane].obase + 8'(pick[lane].n);
    assign inner_cell[lane] = item[lane].inner;
    assign outer_cell[lane] = outer_bin[lane][7:2];

    assign promote  = !more[lane] && next_valid[lane];
    assign pairs    = more[lane] ? rest[lane] : next_pairs[lane];
    assign others   = pairs & (pairs - 1'b1);
    assign rest_two = at_least_two(rest[lane]);
    assign next_two = at_least_two(next_pairs[lane]);

    assign own_pick  = first_pair(pairs);
    assign own_item  = more[lane] ? item[lane] : item_of(next_a[lane], lane_info[lane]);
    assign own_pairs = pairs_fine(after_coarse[lane], after_a[lane][2:0], lane_info[lane].full);
    assign own_after_coarse = coarse_onehot(pending_block[lane], lane_m0[lane], lane_m1[lane],
                                            lane_g0[lane], lane_g1[lane]);

    // A busy lane always has more or next_valid set, so whether it stays busy follows from
    // the registered masks without the pair search.
    assign own_more        = more[lane] ? rest_two : next_valid[lane] && next_two;
    assign busy_next[lane] = load[lane] ? load_more || second3
                           : more[lane] ? rest_two || next_valid[lane]
                                        : next_valid[lane] && (next_two || after_valid[lane]);

    // A free lane takes the examined step's fields in every cycle, whether it is loaded or
    // not, so that its data registers do not wait for the lane choice. Only the flags below
    // follow the choice itself, and an idle lane's fields are never used.
    always_ff @(posedge clk) begin
      cur_valid[lane] <= load[lane] || busy[lane];
      busy[lane]      <= busy_next[lane];
      more[lane]      <= load[lane] ? load_more : own_more;
      if (load[lane])
        next_valid[lane] <= second3;
      else if (promote)
        next_valid[lane] <= after_valid[lane];
      if (start || rst) begin
        cur_valid[lane]  <= 1'b0;
        busy[lane]       <= 1'b0;
        more[lane]       <= 1'b0;
        next_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      pick[lane] <= busy[lane] ? own_pick : load_pick;
      rest[lane] <= busy[lane] ? others : load_rest;
      item[lane] <= busy[lane] ? own_item : load_item;
      if (!busy[lane]) begin
        next_a[lane]        <= load_next_a;
        next_pairs[lane]    <= pairs3_1;
        after_valid[lane]   <= rest3 != '0;
        after_a[lane]       <= load_after_a;
        after_coarse[lane]  <= load_after_coarse;
        pending[lane]       <= load_pending;
        pending_block[lane] <= load_pending_block;
        lane_m0[lane]       <= m3_0;
        lane_m1[lane]       <= m3_1;
        lane_g0[lane]       <= g3_0;
        lane_g1[lane]       <= g3_1;
        lane_info[lane]     <= info3;
      end else if (promote) begin
        next_a[lane]        <= after_a[lane];
        next_pairs[lane]    <= own_pairs;
        after_valid[lane]   <= pending[lane] != '0;
        after_a[lane]       <= index_in(pending[lane], pending_block[lane]);
        after_coarse[lane]  <= own_after_coarse;
        pending[lane]       <= without_lowest(pending[lane], pending_block[lane]);
        pending_block[lane] <= block_after(pending[lane], pending_block[lane]);
      end
    end
  end

  // pairs tested in logical cycle 36 or later are dropped, and their steps are unfinished
  logic [3:0] lanes_busy;

  always_comb begin
    lanes_busy = '0;
    for (int lane = 0; lane < P; lane++)
      lanes_busy += 4'(busy[lane]);
  end

  always_ff @(posedge clk)
    if (active && count == 6'd38)
      unfinished <= 8'(steps - examined) + 8'(lanes_busy);

  // ---------------------------------------------------------------------------------------
  // Exact circle test. With q1 and q3 the bins' places in their cells, 4*(ci + co - 2W) =
  // lo + n - q1 - q3, so R = 16*(lo - q1 + n - q3) - 2*e2 + e1 + e3, and K and K + 3R have
  // the same form. The item carries everything but t = n - q3; the drift distance of a
  // minus side enters as its complement u, and the missing 1 is added to the item's part.
  logic               test_valid [P];
  logic               test_si [P], test_so [P], test_minus1 [P], test_minus3 [P];
  logic signed [13:0] test_r [P], test_k [P];
  logic        [13:0] test_r_window [P], test_c_window [P];
  step_info_t         test_info [P];

  // a compare with a constant limit, written bit by bit so that it does not become a carry chain
  function automatic logic at_most(logic [13:0] value, logic [13:0] limit);
    logic above;
    above = 1'b0;
    for (int i = 0; i < 14; i++)
      if (!limit[i])
        above |= value[i] && ((value ^ limit) & ~14'((1 << (i + 1)) - 1)) == '0;
    return !above;
  endfunction

  for (genvar lane = 0; lane < P; lane++) begin : tests
    always_ff @(posedge clk) begin
      logic [1:0]         q3;
      logic               minus3;
      logic signed [5:0]  t;
      logic signed [13:0] pair_part;
      q3        = item[lane].obase[1:0] + pick[lane].n[1:0];
      minus3    = !q3[1];
      t         = 6'(pick[lane].n) - 6'(q3);
      pair_part = 14'(signed'({t, 3'b000, minus3}));
      test_valid[lane]  <= cur_valid[lane] && testing;
      test_si[lane]     <= pick[lane].si;
      test_so[lane]     <= pick[lane].so;
      test_minus1[lane] <= item[lane].minus1;
      test_minus3[lane] <= minus3;
      test_r[lane]      <= 14'(item[lane].r) + pair_part;
      test_k[lane]      <= 14'(item[lane].k) + pair_part;
      test_r_window[lane] <= 14'(item[lane].r) + (pair_part + 14'(T_R));
      test_c_window[lane] <= VARIANT != 0 ? item[lane].c + (14'(signed'({t, 3'b000, minus3, 2'b00})) + 14'(T_K))
                                          : 14'(item[lane].k) + (pair_part + 14'(T_K));
      test_info[lane]   <= lane_info[lane];
    end

    // R and K in full for the candidate. The limits are tested on R + T_R and on K + T_K
    // (K + 3R + T_K in B), which lie in 0 to 2T exactly when |R| <= T_R and |K| <= T_K, so
    // each is one compare with a constant instead of two carry chains.
    always_ff @(posedge clk) begin
      logic signed [5:0]  u1, u3;
      logic signed [13:0] r, k, r_sum, k_sum, c_sum;
      logic        [13:0] r_window, c_window;
      logic               r_in, c_in;
      logic [4:0] d1, d3;
      d1       = inner_d[lane][test_si[lane]];
      d3       = outer_d[lane][test_so[lane]];
      u1       = {test_minus1[lane], d1 ^ {5{test_minus1[lane]}}};
      u3       = {test_minus3[lane], d3 ^ {5{test_minus3[lane]}}};
      r_sum    = 14'(u1) + 14'(u3);
      k_sum    = 14'(u3) - 14'(u1);
      c_sum    = VARIANT != 0 ? (14'(u1) <<< 1) + (14'(u3) <<< 2) : k_sum;
      r        = test_r[lane] + r_sum;
      k        = test_k[lane] + k_sum;
      r_window = test_r_window[lane] + r_sum;
      c_window = test_c_window[lane] + c_sum;
      r_in     = at_most(r_window, 14'(2*T_R));
      c_in     = at_most(c_window, 14'(2*T_K));
      cand_valid[lane]      <= test_valid[lane] && r_in && c_in;
      cand[lane].middle_id  <= test_info[lane].id;
      cand[lane].middle_rho <= test_info[lane].rho;
      cand[lane].middle_d   <= test_info[lane].d;
      cand[lane].inner_id   <= inner_id[lane][test_si[lane]];
      cand[lane].outer_id   <= outer_id[lane][test_so[lane]];
      cand[lane].signs      <= {test_minus1[lane], test_info[lane].minus, test_minus3[lane]};
      cand[lane].r          <= 10'(r);
      cand[lane].k          <= 12'(k);
      if (rst)
        cand_valid[lane] <= 1'b0;
    end
  end

endmodule

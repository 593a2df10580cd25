// Pair enumeration: walks the middle list and hands every lane its next inner/outer pair.
// A loader windows one middle hit per cycle into a small buffer and counts its pairs per lane.
// The enumerator takes one buffered middle hit at a time and clears the lowest pair bit of
// every lane each cycle, so middle hit m occupies exactly max(1, largest lane count) cycles.
// Logical test cycle t is enumerated in physical cycle t + 2 after start, and its pairs leave
// without a register.
module engine_pairs import seeder_pkg::*; #(
  parameter int VARIANT = 0,
  parameter int W = window_cells(VARIANT),
  parameter int F = prefilter(VARIANT),
  parameter int P = circle_lanes(VARIANT)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic [1:0]        space,
  input  logic [4:0]        middle_count,
  output logic [5:0]        middle_addr,
  input  logic [4:0]        middle_rho,
  input  logic [1:0]        inner_valid [48],
  input  logic [1:0]        outer_valid [48],

  output logic [P-1:0]      pair_valid,
  output logic [5:0]        pair_inner_cell [P],
  output logic              pair_inner_slot [P],
  output logic [5:0]        pair_outer_cell [P],
  output logic              pair_outer_slot [P],
  output logic signed [5:0] pair_a [P],
  output logic signed [5:0] pair_b [P],
  output logic [3:0]        pair_middle,
  output logic [4:0]        pair_rho,
  output logic [5:0]        pair_cycle,
  output logic [11:0]       pair_overflow,
  output logic              pairs_done
);

  localparam int NW = 2 * W + 1;
  localparam logic signed [5:0] WS = 6'(W);

  // pair lists of the lanes
  function automatic int lane_bits(int lane);
    int n;
    n = 0;
    for (int a = -W; a <= W; a++)
      if ((a + W) % P == lane)
        for (int b = -W; b <= W; b++)
          if (a + b <= F && a + b >= -F)
            n += 4;
    return n;
  endfunction

  function automatic int max_lane_bits();
    int m;
    m = 0;
    for (int lane = 0; lane < P; lane++)
      if (lane_bits(lane) > m)
        m = lane_bits(lane);
    return m;
  endfunction

  localparam int NB = max_lane_bits();

  // pair code {a + W, inner slot, b + W, outer slot}, in lane order a, inner slot, b, outer slot
  function automatic logic [P*NB*12-1:0] make_codes();
    logic [P*NB*12-1:0] codes;
    int k;
    codes = '0;
    for (int lane = 0; lane < P; lane++) begin
      k = 0;
      for (int a = -W; a <= W; a++)
        if ((a + W) % P == lane)
          for (int i = 0; i < 2; i++)
            for (int b = -W; b <= W; b++)
              if (a + b <= F && a + b >= -F)
                for (int o = 0; o < 2; o++) begin
                  codes[(lane * NB + k) * 12 +: 12] = {5'(a + W), 1'(i), 5'(b + W), 1'(o)};
                  k++;
                end
    end
    return codes;
  endfunction

  localparam logic [P*NB*12-1:0] CODES = make_codes();

  function automatic logic [P*NB-1:0] make_used();
    logic [P*NB-1:0] used;
    used = '0;
    for (int lane = 0; lane < P; lane++)
      for (int k = 0; k < NB; k++)
        if (k < lane_bits(lane))
          used[lane * NB + k] = 1'b1;
    return used;
  endfunction

  localparam logic [P*NB-1:0] USED = make_used();

  function automatic logic [11:0] code_of(int lane, int k);
    return CODES[(lane * NB + k) * 12 +: 12];
  endfunction

  // loader, stage A: window of list entry load_index
  logic       loading;
  logic [4:0] load_index;
  logic [4:0] a_index;
  logic       a_go;

  assign a_go        = start | loading;
  assign a_index     = start ? 5'd0 : load_index;
  assign middle_addr = {space, a_index[3:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      loading    <= 1'b0;
      load_index <= '0;
    end else if (start) begin
      loading    <= 1'b1;
      load_index <= 5'd1;
    end else if (loading) begin
      load_index <= load_index + 5'd1;
      if (load_index == 5'd15)
        loading <= 1'b0;
    end
  end

  logic              win_valid;
  logic [3:0]        win_index;
  logic [4:0]        win_rho;
  logic [2*NW-1:0]   win_in, win_out;

  // the window is a shift of the layer's slot bits, cheaper than a mux per bit
  logic [95:0] inner_bits, outer_bits;

  always_comb begin
    for (int c = 0; c < 48; c++) begin
      inner_bits[2*c +: 2] = inner_valid[c];
      outer_bits[2*c +: 2] = outer_valid[c];
    end
  end

  always_ff @(posedge clk) begin
    win_valid <= a_go && (a_index < middle_count);
    win_index <= a_index[3:0];
    win_rho   <= middle_rho;
    win_in    <= (2*NW)'(inner_bits >> (7'(middle_rho) + 7'(8 - W)) * 2);
    win_out   <= (2*NW)'(outer_bits >> (7'(middle_rho) + 7'(8 - W)) * 2);
  end

  // lane vectors of a window
  function automatic logic [NB-1:0] lane_vector(int lane, logic [2*NW-1:0] in_bits, logic [2*NW-1:0] out_bits);
    logic [NB-1:0] v;
    logic [11:0] c;
    v = '0;
    for (int k = 0; k < NB; k++)
      if (USED[lane * NB + k]) begin
        c = code_of(lane, k);
        v[k] = in_bits[2 * c[11:7] + c[6]] & out_bits[2 * c[5:1] + c[0]];
      end
    return v;
  endfunction

  // loader, stage B: window into the buffer; pair counts for the overflow one cycle later
  localparam int FW = 5 + 4 * NW + 7 * P;

  logic [FW-1:0]  buffer [16];
  logic [FW-1:0]  win_word;
  logic           count_valid;
  logic [13:0]    total_pairs;

  // pairs per lane go into the buffer with the window, so the enumerator counts instead of
  // searching its pair bits for the last step
  always_comb begin
    logic [7*P-1:0] counts;
    for (int lane = 0; lane < P; lane++)
      counts[7*lane +: 7] = 7'(ones(128'(lane_vector(lane, win_in, win_out))));
    win_word = {win_rho, win_in, win_out, counts};
  end

  // Whether every lane has at most one pair, found without the counts, because the
  // enumerator's last-step test reads it in the cycle after the window.
  function automatic logic at_most_one(logic [NB-1:0] v);
    logic [127:0] any, many;
    any  = 128'(v);
    many = '0;
    for (int width = 1; width < 128; width = width * 2)
      for (int k = 0; k < 128; k = k + 2 * width) begin
        many[k] = many[k] | many[k + width] | (any[k] & any[k + width]);
        any[k]  = any[k] | any[k + width];
      end
    return !many[0];
  endfunction

  logic win_single;
  logic buffer_single [16];

  always_comb begin
    win_single = 1'b1;
    for (int lane = 0; lane < P; lane++)
      win_single = win_single & at_most_one(lane_vector(lane, win_in, win_out));
  end

  always_ff @(posedge clk)
    if (win_valid) begin
      buffer[win_index]        <= win_word;
      buffer_single[win_index] <= win_single;
    end

  // pair counts: per lane in the stage after the window, their sum one stage later
  logic [6:0] lane_total [P];

  always_ff @(posedge clk) begin
    count_valid <= win_valid && !rst;
    for (int lane = 0; lane < P; lane++)
      lane_total[lane] <= 7'(ones(128'(lane_vector(lane, win_in, win_out))));
  end

  logic       sum_valid;
  logic [9:0] sum_total;

  always_ff @(posedge clk) begin
    sum_valid <= count_valid && !rst;
    begin
      logic [9:0] sum;
      sum = '0;
      for (int lane = 0; lane < P; lane++)
        sum = sum + 10'(lane_total[lane]);
      sum_total <= sum;
    end
    if (rst || start)
      total_pairs <= '0;
    else if (sum_valid)
      total_pairs <= total_pairs + 14'(sum_total);
  end

  // enumerator
  logic            start_pipe;
  logic            running;
  logic [5:0]      cycle;
  logic            current_valid;
  logic [3:0]      current_index;
  logic [4:0]      current_rho;
  logic [4:0]      next_entry;
  logic [NB-1:0]   lane_pairs [P];
  logic [6:0]      lane_count [P];

  always_ff @(posedge clk)
    start_pipe <= !rst && start;

  logic [4:0]      load_entry;
  logic            last_step;
  logic            load_now;
  logic [FW-1:0]   load_word;
  logic [NB-1:0]   lowest [P];
  logic [NB-1:0]   remaining [P];
  logic [P-1:0]    lane_busy;

  // a middle hit ends when no lane has more than one pair left; the test is made for the
  // next state and registered, to keep it out of the enumerator loop
  logic last_next_shift;
  logic last_next_load;

  always_comb begin
    last_next_shift = 1'b1;
    for (int lane = 0; lane < P; lane++) begin
      lowest[lane]    = lane_pairs[lane] & (~lane_pairs[lane] + NB'(1));
      remaining[lane] = lane_pairs[lane] & ~lowest[lane];
      lane_busy[lane] = lane_count[lane] != 7'd0;
      if (lane_count[lane] > 7'd2)
        last_next_shift = 1'b0;
    end
    // A middle hit can be taken in the cycle after its window, before the buffer holds it
    load_entry = start_pipe ? 5'd0 : next_entry;
    load_now   = (start_pipe || (running && current_valid && last_step)) && (load_entry < middle_count);
    load_word  = (win_valid && win_index == load_entry[3:0]) ? win_word : buffer[load_entry[3:0]];
    last_next_load = (win_valid && win_index == load_entry[3:0]) ? win_single : buffer_single[load_entry[3:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      current_valid <= 1'b0;
      last_step     <= 1'b1;
      cycle         <= '0;
      next_entry    <= '0;
    end else begin
      if (start_pipe) begin
        running <= 1'b1;
        cycle   <= '0;
      end else if (running) begin
        cycle <= cycle + 6'd1;
        if (cycle == 6'(C_P - 1))
          running <= 1'b0;
      end

      if (load_now) begin
        current_valid <= 1'b1;
        current_index <= load_entry[3:0];
        current_rho   <= load_word[FW-1 -: 5];
        next_entry    <= load_entry + 5'd1;
        last_step     <= last_next_load;
        for (int lane = 0; lane < P; lane++) begin
          lane_pairs[lane] <= lane_vector(lane, load_word[FW-6 -: 2*NW], load_word[7*P +: 2*NW]);
          lane_count[lane] <= load_word[7*lane +: 7];
        end
      end else if (start_pipe || (running && current_valid && last_step)) begin
        current_valid <= 1'b0;
        last_step     <= 1'b1;
        for (int lane = 0; lane < P; lane++) begin
          lane_pairs[lane] <= '0;
          lane_count[lane] <= '0;
        end
      end else if (running && current_valid) begin
        last_step     <= last_next_shift;
        for (int lane = 0; lane < P; lane++) begin
          lane_pairs[lane] <= remaining[lane];
          if (lane_count[lane] != 7'd0)
            lane_count[lane] <= lane_count[lane] - 7'd1;
        end
      end
    end
  end

  // no more pairs in this event
  always_ff @(posedge clk) begin
    if (rst)
      pairs_done <= 1'b1;
    else if (start)
      pairs_done <= 1'b0;
    else if (running && (cycle == 6'(C_P - 1) || (!current_valid && !load_now)))
      pairs_done <= 1'b1;
  end

  // Tested pairs go to the circle lanes straight from the enumerator state. The lanes
  // register them on the way into their bin reads, and a register here would cost the
  // engine a cycle of result time.
  always_comb begin
    pair_middle = current_index;
    pair_rho    = current_rho;
    pair_cycle  = cycle;
    for (int lane = 0; lane < P; lane++) begin
      logic [11:0] c;
      c = '0;
      for (int k = 0; k < NB; k++)
        if (lowest[lane][k])
          c = c | code_of(lane, k);
      pair_valid[lane]      = !rst && running && current_valid && lane_busy[lane];
      pair_inner_cell[lane] = 6'(current_rho) + 6'(c[11:7]) + 6'(8 - W);
      pair_inner_slot[lane] = c[6];
      pair_outer_cell[lane] = 6'(current_rho) + 6'(c[5:1]) + 6'(8 - W);
      pair_outer_slot[lane] = c[0];
      pair_a[lane]          = $signed({1'b0, c[11:7]}) - WS;
      pair_b[lane]          = $signed({1'b0, c[5:1]}) - WS;
    end
  end

  // untested pairs
  logic [13:0] tested_pairs;
  logic [3:0]  tested_now;

  always_comb begin
    tested_now = '0;
    for (int lane = 0; lane < P; lane++)
      tested_now = tested_now + 4'(pair_valid[lane]);
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      tested_pairs <= '0;
    else
      tested_pairs <= tested_pairs + 14'(tested_now);
  end

  logic [13:0] untested;
  assign untested      = total_pairs - tested_pairs;
  assign pair_overflow = (untested > 14'd4095) ? 12'd4095 : untested[11:0];

endmodule

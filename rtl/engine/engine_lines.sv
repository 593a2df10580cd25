// Line stage of the coincidence engine: candidate queue, line schedule and line units.
// Candidates enter the queue in lane order, up to P a cycle, and the first 128 of an event are
// kept in P banks of LUT RAM by queue index. In line cycles 0 to 39 the units take the oldest
// waiting candidates, lower unit first, each one whose queue cycle lies before the cycle. The
// choice for cycle t is made in cycle t - 1, so a candidate arriving in that cycle is taken
// straight from its lane.
module engine_lines import seeder_pkg::*; #(
  parameter  int VARIANT = 0,
  parameter  int ENGINE  = 0,
  localparam int P = step_lanes(VARIANT),
  localparam int L = line_units(VARIANT)
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [P-1:0]    cand_valid,
  input  step_candidate_t cand [P],
  input  logic [255:0]    occupied1, occupied3, occupied5,
  output logic [5:0]      slot_cell1 [L], slot_cell3 [L], slot_cell5 [L],
  input  hit_id_t         slot_id1 [L][2], slot_id3 [L][2], slot_id5 [L][2],
  input  logic [4:0]      slot_d1  [L][2], slot_d3  [L][2], slot_d5  [L][2],
  output logic [L-1:0]    seed_valid,
  output engine_seed_t    seed [L],
  output logic [7:0]      queue_overflow, line_overflow,
  output logic            done
);

  localparam int UNIT_DELAY = 7;   // take in t - 1, seed_valid in t + 7
  localparam int DEPTH      = QUEUE_MAX / P;
  localparam int ROW_BITS   = $clog2(DEPTH);
  localparam int BANK_BITS  = $clog2(P);
  localparam int R_BITS     = $clog2(tol_r(VARIANT) + 1) + 1;
  localparam int K_BITS     = 11;
  localparam int LAST       = T_TEST - 1;
  localparam int DONE_CYCLE = LAST + UNIT_DELAY + 1;

  if (LINE_LATENCY != UNIT_DELAY) begin : latency_check
    $error("engine_lines: LINE_LATENCY in seeder_pkg is %0d, the line units take %0d", LINE_LATENCY, UNIT_DELAY);
  end

  // queue entry, R and K narrowed to the circle test's limits (|R| <= T_R, |K| <= 1008)
  typedef struct packed {
    hit_id_t                   middle_id;
    logic [4:0]                middle_rho;
    logic [4:0]                middle_d;
    hit_id_t                   inner_id;
    hit_id_t                   outer_id;
    logic [2:0]                signs;
    logic signed [R_BITS-1:0]  r;
    logic signed [K_BITS-1:0]  k;
  } entry_t;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int lane = 0; lane < P; lane++)
      if (!rst && cand_valid[lane]
          && (cand[lane].r > 10'(tol_r(VARIANT)) || cand[lane].r < -10'(tol_r(VARIANT))
              || cand[lane].k > 12'sd1008 || cand[lane].k < -12'sd1008))
        $error("engine_lines: lane %0d candidate outside |R| <= %0d, |K| <= 1008", lane, tol_r(VARIANT));
`endif

  // ---------------------------------------------------------------------------------------
  // line cycle, with the flags of each cycle registered ahead of it

  logic       active, accepting, choosing;
  logic [5:0] cycle;

  always_ff @(posedge clk) begin
    logic [5:0] following;
    following = start ? 6'd0 : cycle + 6'd1;
    if (start || active)
      cycle <= following;
    active    <= start || (active && cycle != 6'(DONE_CYCLE));
    accepting <= start || (active && following <= 6'(LAST));
    choosing  <= start || (active && following < 6'(LAST));
    done      <= active && cycle == 6'(DONE_CYCLE - 1);
    if (rst) begin
      active    <= 1'b0;
      accepting <= 1'b0;
      choosing  <= 1'b0;
      done      <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // arrivals: lane i goes to queue index count + (valid lanes below i), bank index mod P
  //
  // The counts that decide a cycle are kept as threshold flags: waiting >= k for k = 1 to L
  // and room >= k for k = 1 to P, each the sign of a register that holds waiting - k or
  // room - k. The accepted count is a threshold code too, so the flags need no carry chain
  // between the lanes' valid bits and the units' take.

  // head is the queue index of the oldest waiting candidate
  logic [7:0]          count, count_ahead;           // count and count + P
  logic signed [8:0]   waiting_less [L + 1];         // waiting - k
  logic signed [8:0]   room_less [P + 1];            // room - k, room = 128 - count
  logic [L:0]          waiting_at_least;             // waiting >= k
  logic [P:0]          room_at_least, accepted_at_least;
  logic [P-1:0]        arriving;
  logic [3:0]          offset [P];
  logic [3:0]          arrived, accepted;
  logic [P-1:0]        write;
  entry_t              lane_entry [P];
  entry_t              write_data [P];
  logic [ROW_BITS-1:0] write_row [P];

  always_comb begin
    logic [3:0] below;
    for (int k = 0; k <= L; k++)
      waiting_at_least[k] = !waiting_less[k][8];
    for (int k = 0; k <= P; k++)
      room_at_least[k] = !room_less[k][8];

    arriving = accepting ? cand_valid : '0;
    below = '0;
    for (int lane = 0; lane < P; lane++) begin
      offset[lane] = below;
      below        = below + 4'(arriving[lane]);
      lane_entry[lane] = '{middle_id: cand[lane].middle_id, middle_rho: cand[lane].middle_rho,
                           middle_d: cand[lane].middle_d, inner_id: cand[lane].inner_id,
                           outer_id: cand[lane].outer_id, signs: cand[lane].signs,
                           r: R_BITS'(cand[lane].r), k: K_BITS'(cand[lane].k)};
    end
    arrived = ones(128'(arriving))[3:0];
    accepted_at_least[0] = 1'b1;
    for (int k = 1; k <= P; k++)
      accepted_at_least[k] = arrived >= 4'(k) && room_at_least[k];
    accepted = ones(128'(accepted_at_least[P:1]))[3:0];

    // The accepted lanes are the first ones, so bank b is written when more than
    // (b - count) mod P of them arrive.
    for (int bank = 0; bank < P; bank++) begin
      logic [BANK_BITS-1:0] rank;
      rank             = BANK_BITS'(bank) - count[BANK_BITS-1:0];
      write[bank]      = accepted_at_least[int'(rank) + 1];
      write_data[bank] = '0;
      write_row[bank]  = ROW_BITS'((bank < int'(count[BANK_BITS-1:0]) ? count_ahead : count) >> BANK_BITS);
      for (int lane = 0; lane < P; lane++)
        if (arriving[lane] && offset[lane] == 4'(rank))
          write_data[bank] |= lane_entry[lane];
    end
  end

  // ---------------------------------------------------------------------------------------
  // banks, read at the P queue entries from head on

  entry_t              queued [P];
  logic [ROW_BITS-1:0] read_row [P];
  logic [7:0]          head_row [3];   // head / P + 0, 1, 2
  logic [BANK_BITS-1:0] head_bank;     // head mod P

  for (genvar bank = 0; bank < P; bank++) begin : banks
    (* ram_style = "distributed" *) entry_t entries [DEPTH];

    always_ff @(posedge clk)
      if (write[bank])
        entries[write_row[bank]] <= write_data[bank];

    assign queued[bank] = entries[read_row[bank]];
  end

  // ---------------------------------------------------------------------------------------
  // schedule: in cycle t - 1 the units take the entries head to head + L - 1 that exist by
  // the end of it, for cycle t. Unit u takes a queued entry when u < waiting, else the
  // arriving lane with u - waiting valid lanes below it.

  logic [2:0]      taken;
  logic [L-1:0]    take;
  step_candidate_t unit_cand [L];

  // Unit u takes an entry when waiting + accepted > u, that is when waiting >= w and
  // accepted >= u + 1 - w for some w.
  always_comb begin
    for (int unit = 0; unit < L; unit++) begin
      logic available;
      available = 1'b0;
      for (int w = 0; w <= unit + 1; w++)
        available |= waiting_at_least[w] && accepted_at_least[unit + 1 - w];
      take[unit] = choosing && available;
    end
    taken = ones(128'(take))[2:0];
    for (int unit = 0; unit < L; unit++) begin
      entry_t     entry, arrival;
      arrival = '0;
      for (int w = 0; w <= unit; w++)
        for (int lane = 0; lane < P; lane++)
          if (waiting_at_least[w] && !waiting_at_least[w + 1] && arriving[lane] && offset[lane] == 4'(unit - w))
            arrival |= lane_entry[lane];
      entry = waiting_at_least[unit + 1] ? queued[(int'(head_bank) + unit) % P] : arrival;
      unit_cand[unit] = '{middle_id: entry.middle_id, middle_rho: entry.middle_rho, middle_d: entry.middle_d,
                          inner_id: entry.inner_id, outer_id: entry.outer_id, signs: entry.signs,
                          r: 10'(entry.r), k: 12'(entry.k)};
    end
  end

  // ---------------------------------------------------------------------------------------
  // counts: queue overflow as candidates arrive, line overflow once cycle 39 is over

  // Candidates dropped for want of room, added a cycle late to keep the sum off the lanes'
  // path; the count taken after cycle 39 adds the last cycle's share itself.
  logic [7:0] dropped;
  logic [3:0] excess;

  // The rows of the next P entries from head on, for the next cycle. taken is at most P, so
  // the row of head moves by at most one and is picked from rows kept one and two ahead.
  always_ff @(posedge clk) begin
    logic [BANK_BITS:0] bank_sum;
    logic               carry;
    logic [7:0]         next_row [4];
    bank_sum = (BANK_BITS + 1)'(head_bank) + (BANK_BITS + 1)'(taken);
    carry    = bank_sum[BANK_BITS];
    next_row = '{head_row[0], head_row[1], head_row[2], head_row[2] + 8'd1};
    for (int bank = 0; bank < P; bank++)
      read_row[bank] <= ROW_BITS'(next_row[int'(carry) + int'(bank < int'(bank_sum[BANK_BITS-1:0]))]);
    for (int ahead = 0; ahead < 3; ahead++)
      head_row[ahead] <= next_row[int'(carry) + ahead];
    head_bank <= bank_sum[BANK_BITS-1:0];
    if (start || rst) begin
      for (int bank = 0; bank < P; bank++)
        read_row[bank] <= '0;
      head_row  <= '{8'd0, 8'd1, 8'd2};
      head_bank <= '0;
    end
  end

  // waiting after the cycle: waiting + accepted - taken, which is max(0, waiting + accepted - L)
  // when the units choose
  always_ff @(posedge clk) begin
    logic [8:0]        more;
    logic signed [8:0] base, change, sum, total;
    logic              clamp;
    base  = choosing ? waiting_less[L] : waiting_less[0];
    total = base + 9'(accepted);
    clamp = choosing && total[8];
    for (int k = 0; k <= L; k++) begin
      change = 9'(accepted) - 9'(k);
      sum    = base + change;
      waiting_less[k] <= clamp ? -9'(k) : sum;
    end
    for (int k = 0; k <= P; k++)
      room_less[k] <= room_less[k] - 9'(accepted);
    count       <= count + 8'(accepted);
    count_ahead <= count_ahead + 8'(accepted);
    excess   <= arrived - accepted;
    more     = 9'(dropped) + 9'(excess);
    dropped <= more[8] ? 8'hFF : more[7:0];
    if (active && cycle == 6'(LAST + 1)) begin
      queue_overflow <= more[8] ? 8'hFF : more[7:0];
      line_overflow  <= 8'(waiting_less[0]);
    end
    if (start || rst) begin
      for (int k = 0; k <= L; k++)
        waiting_less[k] <= -9'(k);
      for (int k = 0; k <= P; k++)
        room_less[k] <= 9'(QUEUE_MAX - k);
      count       <= '0;
      count_ahead <= 8'(P);
    end
    if (start) begin
      excess  <= '0;
      dropped <= '0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // line units on a registered copy of the arrays, which hold still during the test phase

  logic [255:0] arrays [3];

  always_ff @(posedge clk)
    arrays <= '{occupied1, occupied3, occupied5};

  for (genvar unit = 0; unit < L; unit++) begin : units
    logic [5:0] read_cell [3];
    hit_id_t    id [3][2];
    logic [4:0] d [3][2];

    assign slot_cell1[unit] = read_cell[0];
    assign slot_cell3[unit] = read_cell[1];
    assign slot_cell5[unit] = read_cell[2];
    assign id = '{slot_id1[unit], slot_id3[unit], slot_id5[unit]};
    assign d  = '{slot_d1[unit], slot_d3[unit], slot_d5[unit]};

    engine_line_unit #(.VARIANT(VARIANT), .ENGINE(ENGINE)) line_unit (
      .clk, .rst,
      .take (take[unit]), .cand (unit_cand[unit]),
      .occupied (arrays), .slot_cell (read_cell), .slot_id (id), .slot_d (d),
      .seed_valid (seed_valid[unit]), .seed (seed[unit]));
  end

endmodule

// One input lane: delay scan, 1:4 capture, comma alignment, decode and frame parse.
// After reset the lane steps the input delay through 32 settings, counts code
// errors at each and settles in the middle of the longest clean run. It then
// locks the 10-bit boundary after four commas at one bit offset and parses
// every frame that starts in its slot window. Each slot's window yields exactly
// eight hit positions and one status, in order, so the deskew buffer can step
// its write progress one position at a time even for missing frames.
module link_rx_lane import seeder_pkg::*; import link_code_pkg::*; #(
  parameter int WINDOW_FIRST = 2,      // slot cycles after the marker pulse
  parameter int WINDOW_LAST  = 16
) (
  input  logic         clk,            // link RX clock (SCLK)
  input  logic         eclk,
  input  logic         rst,
  input  logic         pad,

  input  logic         slot_marker,
  input  logic [3:0]   slot_tag,
  input  logic [2:0]   slot_event,

  output logic         hit_write,
  output logic [3:0]   hit_tag,
  output logic [2:0]   hit_index,
  output logic         hit_used,
  output hit_word_t    hit_word,

  output logic         status_write,
  output logic [3:0]   status_tag,
  output lane_status_t status_code,

  output logic         aligned
);

  // input delay and capture
  logic delay_loadn, delay_move, pad_delayed;
  logic q0, q1, q2, q3;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
    .A(pad), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(1'b0),
    .Z(pad_delayed), .CFLAG());

  IDDRX2F u_capture (
    .D(pad_delayed), .SCLK(clk), .ECLK(eclk), .RST(rst), .ALIGNWD(1'b0),
    .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  // gearbox and comma detection
  logic [8:0]  previous_bits;
  logic [12:0] bits;
  logic [3:0]  bit_phase;            // symbol phase of q0, always even
  logic [3:0]  next_phase;
  logic [3:0]  lock_phase;
  logic [3:0]  window_phase [4];
  logic [3:0]  window_select;
  logic [3:0]  comma_hit;
  logic        comma_seen;
  logic [3:0]  comma_phase;
  logic        symbol_ready;
  logic [9:0]  symbol_code;

  assign bits = {previous_bits, q0, q1, q2, q3};
  assign next_phase = (bit_phase >= 4'd6) ? bit_phase - 4'd6 : bit_phase + 4'd4;

  // Commas are registered before the aligner acts on them. The phase is
  // counted in bits modulo 10, so it stays valid a cycle later.
  logic       comma_now;
  logic [3:0] comma_now_phase;

  always_ff @(posedge clk) begin
    comma_seen <= comma_now;
    comma_phase <= comma_now_phase;
    if (rst) comma_seen <= 1'b0;
  end

  always_comb begin
    comma_now = 1'b0;
    comma_now_phase = '0;
    symbol_ready = 1'b0;
    symbol_code = '0;
    for (int p = 3; p >= 0; p--) begin
      logic [9:0] code;
      code = bits[12 - p -: 10];
      comma_hit[p] = code[9:3] == 7'b0011111 || code[9:3] == 7'b1100000;
      if (comma_hit[p]) begin
        comma_now = 1'b1;
        comma_now_phase = window_phase[p];
      end
      if (window_select[p]) begin
        symbol_ready = 1'b1;
        symbol_code = code;
      end
    end
  end

  // The symbol phase of each window, and whether it starts a symbol, are
  // worked out a cycle ahead, so that no adder or compare sits in the symbol
  // path. A new lock phase therefore takes effect one cycle later.
  always_ff @(posedge clk) begin
    previous_bits <= bits[8:0];
    bit_phase <= next_phase;
    for (int p = 0; p < 4; p++) begin
      window_phase[p] <= 4'((int'(next_phase) + p + 1) % 10);
      window_select[p] <= 4'((int'(next_phase) + p + 1) % 10) == lock_phase;
    end
    if (rst) begin
      bit_phase <= '0;
      for (int p = 0; p < 4; p++) window_phase[p] <= 4'(p + 1);
    end
  end

  // decode in two register stages: table lookup, then the validity check
  logic        code_valid, lookup_valid;
  logic [9:0]  code_register, lookup_code;
  logic [8:0]  lookup;
  logic        sym_valid, sym_k, sym_bad;
  logic [7:0]  sym_byte;

  always_ff @(posedge clk) begin
    code_valid <= symbol_ready;
    code_register <= symbol_code;
    lookup_valid <= code_valid;
    lookup_code <= code_register;
    lookup <= decode_lookup(code_register);
    sym_valid <= lookup_valid;
    {sym_k, sym_byte} <= lookup;
    sym_bad <= decode_invalid(lookup_code, encode_split(lookup[8], lookup[7:0]));
    if (rst) begin
      code_valid <= 1'b0;
      lookup_valid <= 1'b0;
      sym_valid <= 1'b0;
    end
  end

  // lane state
  typedef enum logic [2:0] {
    SCAN_LOAD, SCAN_MOVE, SCAN_SETTLE, SCAN_HUNT, SCAN_COUNT, SET_LOAD, SET_MOVE, SEARCH
  } scan_state_t;

  scan_state_t state;
  logic        is_aligned;
  logic [4:0]  step;
  logic [8:0]  timer;
  logic [6:0]  moves_left;
  logic [5:0]  symbols_counted;
  logic        step_errors;
  logic [5:0]  run_start, run_length, best_start, best_length;
  logic [3:0]  candidate_phase;
  logic [2:0]  comma_count;
  logic [2:0]  bad_frames;
  logic        frame_done, frame_bad;

  assign aligned = is_aligned;

  always_ff @(posedge clk) begin
    delay_move <= 1'b0;
    case (state)
      SCAN_LOAD: begin
        delay_loadn <= 1'b0;
        timer <= timer + 1'b1;
        if (timer == 9'd3) begin
          delay_loadn <= 1'b1;
          timer <= '0;
          state <= SCAN_SETTLE;
        end
      end

      SCAN_MOVE: begin
        timer <= timer + 1'b1;
        delay_move <= !timer[0];
        if (timer == 9'd7) begin
          timer <= '0;
          state <= SCAN_SETTLE;
        end
      end

      SCAN_SETTLE: begin
        timer <= timer + 1'b1;
        if (timer == 9'd15) begin
          timer <= '0;
          state <= SCAN_HUNT;
        end
      end

      SCAN_HUNT: begin
        timer <= timer + 1'b1;
        symbols_counted <= '0;
        step_errors <= 1'b0;
        if (comma_seen) begin
          lock_phase <= comma_phase;
          timer <= '0;
          state <= SCAN_COUNT;
        end else if (timer == 9'd511) begin
          step_errors <= 1'b1;
          symbols_counted <= 6'd40;
          timer <= '0;
          state <= SCAN_COUNT;
        end
      end

      // the first symbols after a new lock phase are still in the decoder
      SCAN_COUNT: begin
        if (timer != 9'd5) timer <= timer + 1'b1;
        if (sym_valid && timer == 9'd5 && symbols_counted != 6'd40) begin
          symbols_counted <= symbols_counted + 1'b1;
          if (sym_bad) step_errors <= 1'b1;
        end
        if (symbols_counted == 6'd40) begin
          // track the longest clean run of steps
          if (!step_errors) begin
            if (run_length == 0) run_start <= {1'b0, step};
            run_length <= run_length + 1'b1;
            if (run_length + 1'b1 > best_length) begin
              best_length <= run_length + 1'b1;
              best_start <= (run_length == 0) ? {1'b0, step} : run_start;
            end
          end else begin
            run_length <= '0;
          end
          timer <= '0;
          step <= step + 1'b1;
          state <= (step == 5'd31) ? SET_LOAD : SCAN_MOVE;
        end
      end

      SET_LOAD: begin
        delay_loadn <= 1'b0;
        timer <= timer + 1'b1;
        moves_left <= 7'((best_start + (best_length - 1'b1) / 2) * 4);
        if (timer == 9'd3) begin
          delay_loadn <= 1'b1;
          timer <= '0;
          if (best_length == 0) begin
            run_length <= '0;
            state <= SCAN_LOAD;
          end else begin
            state <= SET_MOVE;
          end
        end
      end

      SET_MOVE: begin
        timer <= timer + 1'b1;
        if (moves_left == 0) begin
          if (timer[4]) begin
            comma_count <= '0;
            state <= SEARCH;
          end
        end else begin
          delay_move <= !timer[0];
          if (timer[0]) moves_left <= moves_left - 1'b1;
          if (moves_left == 7'd1 && timer[0]) timer <= '0;
        end
      end

      SEARCH: begin
        if (is_aligned) begin
          if (frame_done && frame_bad && bad_frames == 3'd3) begin
            is_aligned <= 1'b0;
            comma_count <= '0;
          end
        end else if (comma_seen) begin
          if (comma_count != 0 && comma_phase == candidate_phase) begin
            comma_count <= comma_count + 1'b1;
            if (comma_count == 3'd3) begin
              lock_phase <= candidate_phase;
              is_aligned <= 1'b1;
            end
          end else begin
            candidate_phase <= comma_phase;
            comma_count <= 3'd1;
          end
        end
      end

      default: state <= SCAN_LOAD;
    endcase

    if (rst) begin
      state <= SCAN_LOAD;
      is_aligned <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
      timer <= '0;
      step <= '0;
      run_length <= '0;
      best_length <= '0;
      best_start <= '0;
      run_start <= '0;
      lock_phase <= '0;
      comma_count <= '0;
      candidate_phase <= '0;
    end
  end

  // slot window
  logic [6:0] slot_cycle;
  logic [3:0] window_tag;
  logic [2:0] window_event;
  logic       window_taken, window_open, window_close;

  logic [6:0] slot_cycle_next;

  // window flags registered from the next slot cycle
  assign slot_cycle_next = slot_marker ? 7'd0 : (slot_cycle == 7'd127) ? slot_cycle : slot_cycle + 1'b1;

  always_ff @(posedge clk) begin
    window_open <= slot_cycle_next >= 7'(WINDOW_FIRST) && slot_cycle_next <= 7'(WINDOW_LAST);
    window_close <= slot_cycle_next == 7'(WINDOW_LAST + 1);
    if (rst) begin
      window_open <= 1'b0;
      window_close <= 1'b0;
    end
  end

  // frame parse
  logic       in_frame;
  logic [4:0] frame_symbol;
  logic [3:0] frame_tag;
  logic [2:0] frame_event;
  logic       header_unused, header_mismatch, header_count, truncated;
  logic [3:0] hit_count;
  logic [7:0] crc;
  logic       code_errors;
  logic [1:0] hit_byte;
  logic [2:0] hit_number;
  logic       hit_error;
  logic [15:0] hit_high;
  logic       start_of_frame;
  logic       symbol_error;

  // A marker before the slot's last cycle means the slot timing restarted
  // (sync or machine reset). The lane then drops the cut slot's frame and its
  // remaining positions, which the bank steps through on its own.
  logic slot_cut;
  assign slot_cut = slot_marker && slot_cycle < 7'd71;

  assign start_of_frame = is_aligned && !in_frame && sym_valid && sym_k && !sym_bad &&
                          sym_byte == K27_7 && window_open && !window_taken;
  assign symbol_error = sym_bad || sym_k;

  // skipped slot
  logic       skip_active;
  logic [3:0] skip_tag;
  logic [3:0] skip_position;
  logic [1:0] skip_timer;

  always_ff @(posedge clk) begin
    hit_write <= 1'b0;
    status_write <= 1'b0;
    frame_done <= 1'b0;
    frame_bad <= 1'b0;

    slot_cycle <= slot_cycle_next;
    if (slot_marker) begin
      window_tag <= slot_tag;
      window_event <= slot_event;
      window_taken <= 1'b0;
    end

    if (start_of_frame) begin
      window_taken <= 1'b1;
      in_frame <= 1'b1;
      frame_symbol <= 5'd1;
      frame_tag <= window_tag;
      frame_event <= window_event;
      hit_byte <= '0;
      hit_number <= '0;
      hit_error <= 1'b0;
      code_errors <= 1'b0;
    end else if (in_frame && sym_valid) begin
      frame_symbol <= frame_symbol + 1'b1;
      if (frame_symbol == 5'd1) begin
        crc <= crc8_byte(8'h00, sym_byte);
        hit_count <= sym_byte[3:0];
        truncated <= sym_byte[7];
        header_count <= !symbol_error && sym_byte[3:0] > 4'd8;
        header_mismatch <= symbol_error || sym_byte[6:4] != frame_event;
        header_unused <= symbol_error || sym_byte[6:4] != frame_event || sym_byte[3:0] > 4'd8;
      end else if (frame_symbol <= 5'd25) begin
        crc <= crc8_byte(crc, sym_byte);
        if (symbol_error) code_errors <= 1'b1;
        if (hit_byte == 2'd2) begin
          hit_byte <= '0;
          hit_number <= hit_number + 1'b1;
          hit_error <= 1'b0;
          hit_write <= 1'b1;
          hit_tag <= frame_tag;
          hit_index <= hit_number;
          hit_used <= !header_unused && {1'b0, hit_number} < hit_count && !hit_error && !symbol_error;
          hit_word <= {hit_high, sym_byte};
        end else begin
          hit_byte <= hit_byte + 1'b1;
          hit_high <= {hit_high[7:0], sym_byte};
          if (symbol_error) hit_error <= 1'b1;
        end
      end else begin
        in_frame <= 1'b0;
        status_write <= 1'b1;
        status_tag <= frame_tag;
        frame_done <= 1'b1;
        if (header_count)                      status_code <= LANE_COUNT;
        else if (header_mismatch)              status_code <= LANE_MISMATCH;
        else if (code_errors || symbol_error)  status_code <= LANE_CODE;
        else if (sym_byte != crc)              status_code <= LANE_CRC;
        else if (truncated)                    status_code <= LANE_TRUNCATED;
        else                                   status_code <= LANE_GOOD;
        frame_bad <= header_mismatch || code_errors || symbol_error;
      end
    end

    // a slot without a frame still gives eight positions and a status
    if (window_close && !window_taken && !start_of_frame) begin
      skip_active <= 1'b1;
      skip_tag <= window_tag;
      skip_position <= '0;
      skip_timer <= '0;
    end
    if (skip_active && !(in_frame && sym_valid)) begin
      skip_timer <= skip_timer + 1'b1;
      if (skip_timer == 2'd3) begin
        skip_position <= skip_position + 1'b1;
        if (skip_position == 4'd8) begin
          skip_active <= 1'b0;
          status_write <= 1'b1;
          status_tag <= skip_tag;
          status_code <= LANE_MISSING;
          frame_done <= 1'b1;
          frame_bad <= 1'b1;
        end else begin
          hit_write <= 1'b1;
          hit_tag <= skip_tag;
          hit_index <= skip_position[2:0];
          hit_used <= 1'b0;
          hit_word <= '0;
        end
      end
    end

    if (slot_cut) begin
      window_taken <= 1'b0;
      in_frame <= 1'b0;
      skip_active <= 1'b0;
      hit_write <= 1'b0;
      status_write <= 1'b0;
      frame_done <= 1'b0;
    end

    if (rst) begin
      slot_cycle <= 7'd127;
      window_taken <= 1'b1;
      in_frame <= 1'b0;
      skip_active <= 1'b0;
      hit_write <= 1'b0;
      status_write <= 1'b0;
    end
  end

  // four bad frames in a row drop the alignment
  always_ff @(posedge clk) begin
    if (!is_aligned) bad_frames <= '0;
    else if (frame_done) bad_frames <= frame_bad ? bad_frames + 1'b1 : 3'd0;
    if (rst) bad_frames <= '0;
  end

endmodule

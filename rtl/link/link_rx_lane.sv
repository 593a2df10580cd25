// One input lane: delay scan, 1:4 capture, comma alignment, decode and frame parse.
// After reset the lane steps its input delay through 32 settings with the
// bank's scan sequencer and settles in the middle of the longest run without
// code errors. It then locks the 10-bit boundary after four commas at one bit
// offset and parses every frame that starts in its slot window. Each window
// yields exactly eight hit positions and one status, in order, so the deskew
// buffer can step its write progress one position at a time even for missing
// frames.
module link_rx_lane import seeder_pkg::*; import link_code_pkg::*; (
  input  logic         clk,            // link RX clock (SCLK)
  input  logic         eclk,
  input  logic         rst,
  input  logic         capture_reset,  // the domain reset, for the input register
  input  logic         pad,

  // slot window of the bank
  input  logic         slot_marker,
  input  logic         slot_cut,
  input  logic         slot_cut_next,  // slot_cut of the next cycle
  input  logic         window_open,
  input  logic         window_close,
  input  logic [3:0]   window_tag,
  input  logic [2:0]   window_event,

  // decode table: {invalid, code error, byte, CRC-8 step of the byte}, from
  // the block RAM's output register two cycles after its address
  output logic [9:0]   table_address,
  input  logic [17:0]  table_data,

  // delay scan sequencer of the bank
  input  logic         scan_load,
  input  logic         scan_move,
  input  logic         scan_begin,
  input  logic         scan_expired,
  input  logic         scan_step_end,
  input  logic         scan_finish,
  input  logic         scan_found,
  input  logic         scan_moving,
  output logic         scan_busy,
  output logic         scan_done,
  output logic         scan_errors,

  output logic         hit_write,
  output logic         hit_next_frame, // the next edge loads a frame's hit
  output logic [6:0]   frame_next,     // the positions it loads from a frame or a skip
  output logic [6:0]   skip_next,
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
    .D(pad_delayed), .SCLK(clk), .ECLK(eclk), .RST(capture_reset), .ALIGNWD(1'b0),
    .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  // gearbox and comma detection
  // A symbol phase is kept as a ring of ten flags, one per bit offset, that
  // rotates by four bits every cycle. Flag p (0 to 3) of the ring of the lock
  // phase marks window p as a symbol, and the ring of a comma holds one flag,
  // so phases are loaded, compared and applied without adders.
  logic [8:0]  previous_bits;
  logic [12:0] bits;
  logic [9:0]  lock_ring, candidate_ring;
  logic        symbol_ready;
  logic [1:0]  symbol_window;        // window that holds the symbol
  logic [3:0]  comma_hit;
  logic        comma_seen;
  logic [3:0]  comma_window;         // window of the comma seen, one-hot
  logic [9:0]  symbol_code;
  logic [10:0] symbol_shift;

  function automatic logic [9:0] rotate(input logic [9:0] ring);
    return {ring[3:0], ring[9:4]};
  endfunction

  // ring of a comma seen in the previous cycle, rotated to the next one
  logic [9:0] comma_ring_next;
  assign comma_ring_next = {4'd0, comma_window, 2'd0};

  assign bits = {previous_bits, q0, q1, q2, q3};

  // The comma bits of windows 0 to 2 are all in previous_bits, and those of
  // window 3 but its last one, so they are compared a cycle early from bits.
  logic [2:0] comma_early;
  logic       prefix_plus, prefix_minus;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++)
      comma_early[p] <= bits[8 - p -: 7] == 7'b0011111 || bits[8 - p -: 7] == 7'b1100000;
    prefix_plus <= bits[5:0] == 6'b001111;
    prefix_minus <= bits[5:0] == 6'b110000;
  end

  assign comma_hit = {(prefix_plus && q0) || (prefix_minus && !q0), comma_early};

  // commas are registered before the aligner acts on them, the first window wins
  always_ff @(posedge clk) begin
    comma_seen <= |comma_hit;
    comma_window <= comma_hit & ~(comma_hit << 1) & ~(comma_hit << 2) & ~(comma_hit << 3);
    if (rst) comma_seen <= 1'b0;
  end

  // window p is bits[12 - p -: 10], taken in two shift stages
  assign symbol_shift = symbol_window[1] ? bits[10:0] : bits[12:2];
  assign symbol_code = symbol_window[0] ? symbol_shift[9:0] : symbol_shift[10:1];

  // The symbol window is taken from the ring a cycle ahead, so a new lock
  // phase takes effect one cycle later.
  always_ff @(posedge clk) begin
    previous_bits <= bits[8:0];
    symbol_ready <= |lock_ring[7:4];
    symbol_window <= {lock_ring[6] || lock_ring[7], lock_ring[5] || lock_ring[7]};
  end

  // Decode by table lookup. The block RAM takes symbol_code into its address
  // register in the same edge as code_register, and the symbol registers
  // follow its output register, which keeps the RAM's output route out of
  // the frame logic.
  localparam logic [9:0] START_MINUS = 10'(encode(1'b1, K27_7, 1'b0));
  localparam logic [9:0] START_PLUS  = 10'(encode(1'b1, K27_7, 1'b1));

  logic        code_valid, lookup_valid, lookup_start;
  logic [9:0]  code_register;
  logic        sym_valid, sym_bad, sym_error, sym_start;
  logic        sym_frame_start;    // a start symbol outside a cut cycle
  logic [7:0]  sym_byte;
  logic [7:0]  sym_crc;

  assign table_address = symbol_code;

  always_ff @(posedge clk) begin
    code_valid <= symbol_ready;
    code_register <= symbol_code;
    lookup_valid <= code_valid;
    lookup_start <= code_register == START_MINUS || code_register == START_PLUS;
    sym_valid <= lookup_valid;
    sym_start <= lookup_start;
    sym_frame_start <= lookup_valid && lookup_start && !slot_cut_next;
    {sym_bad, sym_error, sym_byte, sym_crc} <= table_data;
    if (rst) begin
      code_valid <= 1'b0;
      lookup_valid <= 1'b0;
      sym_valid <= 1'b0;
      sym_frame_start <= 1'b0;
    end
  end

  // The step tally is a 6-bit LFSR, which needs no adder. It counts five
  // cycles from the lock (TALLY_FIRST to TALLY_OPEN), then one step per
  // symbol up to the 40th (TALLY_LAST).
  function automatic logic [5:0] tally_next(input logic [5:0] state);
    return {state[4:0], state[5] ^ state[4]};
  endfunction

  function automatic logic [5:0] tally_after(input int steps);
    logic [5:0] state;
    state = 6'd1;
    for (int i = 0; i < steps; i++) state = tally_next(state);
    return state;
  endfunction

  localparam logic [5:0] TALLY_FIRST = tally_after(0);
  localparam logic [5:0] TALLY_OPEN = tally_after(4);
  localparam logic [5:0] TALLY_LAST = tally_after(44);

  // delay scan, in step with the bank's scan sequencer
  logic        scanning;
  logic        measuring, step_locked, count_open, step_errors, step_done;
  logic [5:0]  tally;
  logic        is_aligned;
  logic [2:0]  comma_count;
  logic [2:0]  bad_frames;
  logic        frame_done, frame_bad;

  assign aligned = is_aligned;
  assign scan_busy = scanning;
  assign scan_done = !scanning || step_done;
  assign scan_errors = step_errors;

  always_ff @(posedge clk) begin
    lock_ring <= rotate(lock_ring);
    candidate_ring <= rotate(candidate_ring);
    delay_loadn <= !(scanning && scan_load);
    delay_move <= scanning && scan_moving && scan_move;

    // One step: hunt for a comma, wait while the new lock phase passes the
    // decoder, then count code errors over 40 symbols.
    if (scan_begin) begin
      measuring <= scanning;
      step_locked <= 1'b0;
      count_open <= 1'b0;
      step_errors <= 1'b0;
    end else if (measuring) begin
      if (!step_locked) begin
        if (comma_seen) begin
          lock_ring <= comma_ring_next;
          step_locked <= 1'b1;
          tally <= TALLY_FIRST;
        end else if (scan_expired) begin
          step_errors <= 1'b1;
          measuring <= 1'b0;
          step_done <= 1'b1;
        end
      end else if (!count_open) begin
        tally <= tally_next(tally);
        if (tally == TALLY_OPEN) count_open <= 1'b1;
      end else if (sym_valid) begin
        tally <= tally_next(tally);
        if (sym_bad) step_errors <= 1'b1;
        if (tally == TALLY_LAST) begin
          measuring <= 1'b0;
          step_done <= 1'b1;
        end
      end
    end

    if (scan_step_end) step_done <= 1'b0;

    if (scan_finish && scanning && scan_found) begin
      scanning <= 1'b0;
      comma_count <= '0;
    end

    // comma alignment
    if (!scanning) begin
      if (is_aligned) begin
        if (frame_done && frame_bad && bad_frames == 3'd3) begin
          is_aligned <= 1'b0;
          comma_count <= '0;
        end
      end else if (comma_seen) begin
        if (comma_count != 0 && |(comma_window & candidate_ring[9:6])) begin
          comma_count <= comma_count + 1'b1;
          if (comma_count == 3'd3) begin
            lock_ring <= rotate(candidate_ring);
            is_aligned <= 1'b1;
          end
        end else begin
          candidate_ring <= comma_ring_next;
          comma_count <= 3'd1;
        end
      end
    end

    if (rst) begin
      scanning <= 1'b1;
      measuring <= 1'b0;
      step_done <= 1'b0;
      is_aligned <= 1'b0;
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
      comma_count <= '0;
      lock_ring <= 10'b10_0000_0000;
      candidate_ring <= 10'b10_0000_0000;
    end
  end

  logic window_taken;

  // frame parse
  logic       in_frame;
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
  logic       kind_header, kind_body;
  logic       hit_last, crc_next;      // the next symbol ends a hit, is the CRC, in_frame implied
  logic       hit_live;
  logic       first_hit;               // hit_number is 0 and the CRC is not next
  logic       status_fixed;
  lane_status_t status_early, status_clean;

  // skipped slot
  logic       skip_active;
  logic [3:0] skip_tag;
  logic [3:0] skip_position;
  logic [1:0] skip_timer;
  logic       skip_ready;
  logic       skip_load;               // skip_ready && !skip_position[3]

  // A cut slot (a marker before the slot's last cycle, after a sync or a
  // machine reset) drops its frame or skip and its remaining positions, which
  // the bank steps through on its own. A frame of the slot before, which can
  // end a few cycles into the cut slot, is finished. The bank closes no window
  // in the cut cycle and the lane takes no start symbol there, so no frame or
  // skip starts there, and a restart waits for the next cycle as well.
  // frame_current and skip_current mark a frame or skip of the present
  // window, which is the cut slot in the cut cycle; they stand for a compare
  // of its tag with window_tag.
  logic frame_cut, skip_cut;
  logic frame_current, skip_current;
  logic restart_armed;

  assign frame_cut = slot_cut && frame_current;
  assign skip_cut  = slot_cut && skip_current;

  // symbol and skip events
  logic start_of_frame, frame_restart, frame_step, hit_end, frame_end;
  logic skip_start, skip_step, skip_hit, skip_end;

  // A start of frame before the frame's first hit has ended restarts a frame
  // of the current window. The upstream cuts its frame at a sync and starts
  // frame 0 on the same edge, so the first symbols of the cut frame can come
  // just ahead of frame 0 inside the new slot's window. restart_armed stands
  // for in_frame && frame_current && first_hit, and sym_frame_start for a
  // start symbol outside a cut cycle, both kept as registers, which takes
  // slot_cut and five terms off the start of frame.
  assign frame_restart = restart_armed && sym_frame_start;
  assign start_of_frame = sym_frame_start && (restart_armed || (is_aligned && !in_frame && window_open && !window_taken));
  // The window closes after its last open cycle, so a frame of the window
  // already holds window_taken when the skip could start.
  assign skip_start = window_close && !window_taken;
  assign frame_step = in_frame && sym_valid;
  assign hit_end = sym_valid && hit_last && !frame_restart;
  assign frame_end = sym_valid && crc_next;
  assign skip_step = skip_ready && !frame_step;
  assign skip_hit = skip_load && !frame_step;
  assign skip_end = skip_step && skip_position[3];
  assign hit_next_frame = hit_end;
  assign frame_next = {frame_tag, hit_number};
  assign skip_next = {skip_tag, skip_position[2:0]};

  // Flags taken from the frame registers a cycle before their use. This holds
  // because the symbols of a frame are at least two cycles apart (the lock
  // phase cannot change while the lane is aligned), which the loopback
  // testbench checks.
  always_ff @(posedge clk) begin
    hit_live <= !header_unused && {1'b0, hit_number} < hit_count;
    status_fixed <= header_count || header_mismatch || code_errors;
    if (header_count)         status_early <= LANE_COUNT;
    else if (header_mismatch) status_early <= LANE_MISMATCH;
    else                      status_early <= LANE_CODE;
    status_clean <= truncated ? LANE_TRUNCATED : LANE_GOOD;
  end

  always_ff @(posedge clk) begin
    if (slot_marker) window_taken <= 1'b0;
    if (slot_marker) frame_current <= 1'b0;
    if (slot_marker) skip_current <= 1'b0;
    if (start_of_frame) frame_current <= 1'b1;
    if (skip_start) skip_current <= 1'b1;

    if (start_of_frame) begin
      window_taken <= 1'b1;
      in_frame <= 1'b1;
      kind_header <= 1'b1;
      kind_body <= 1'b0;
      hit_last <= 1'b0;
      crc_next <= 1'b0;
      frame_tag <= window_tag;
      frame_event <= window_event;
      first_hit <= 1'b1;
      hit_byte <= '0;
      hit_number <= '0;
      hit_error <= 1'b0;
      code_errors <= 1'b0;
    end else if (frame_step) begin
      // the body ends with the third byte of hit 7
      kind_header <= 1'b0;
      kind_body <= kind_header || (kind_body && !(hit_number == 3'd7 && hit_byte == 2'd2));
      hit_last <= kind_body && hit_byte == 2'd1;
      crc_next <= kind_body && hit_number == 3'd7 && hit_byte == 2'd2;
      if (kind_body) begin
        if (sym_error) code_errors <= 1'b1;
        if (hit_byte == 2'd2) begin
          first_hit <= 1'b0;
          hit_byte <= '0;
          hit_number <= hit_number + 1'b1;
          hit_error <= 1'b0;
        end else begin
          hit_byte <= hit_byte + 1'b1;
          if (sym_error) hit_error <= 1'b1;
        end
      end else if (!kind_header) begin
        in_frame <= 1'b0;
      end
    end

    // Header, CRC and hit bytes load on every frame step, also on the start
    // symbol of a restart, which keeps the start of frame off their enables.
    // A restarted frame loads them again from its own header and bytes
    // before its first hit or status reads them.
    if (frame_step && kind_header) begin
      crc <= sym_crc;
      hit_count <= sym_byte[3:0];
      truncated <= sym_byte[7];
      header_count <= !sym_error && sym_byte[3:0] > 4'd8;
      header_mismatch <= sym_error || sym_byte[6:4] != frame_event;
      header_unused <= sym_error || sym_byte[6:4] != frame_event || sym_byte[3:0] > 4'd8;
    end else if (frame_step && kind_body) begin
      crc <= crc8_byte(crc, 8'h00) ^ sym_crc;
      if (hit_byte != 2'd2) hit_high <= {hit_high[7:0], sym_byte};
    end

    // a slot without a frame still gives eight positions and a status
    if (skip_start) begin
      skip_active <= 1'b1;
      skip_tag <= window_tag;
      skip_position <= '0;
      skip_timer <= '0;
    end
    if (skip_active && !frame_step) begin
      skip_timer <= skip_timer + 1'b1;
      if (skip_timer == 2'd3) begin
        skip_position <= skip_position + 1'b1;
        if (skip_position == 4'd8) skip_active <= 1'b0;
      end
    end

    // skip_ready is skip_active && skip_timer == 3 taken a cycle early, and
    // skip_load the same below position 8, which takes the timer and position
    // compares off the hit write. A skip that starts clears the timer unless
    // one is still counting, whose count then goes on.
    skip_ready <= (skip_active && !frame_step && skip_timer == 2'd2) ||
                  (frame_step && skip_ready && !skip_start);
    skip_load <= (skip_active && !frame_step && skip_timer == 2'd2 && (skip_start || !skip_position[3])) ||
                 (frame_step && skip_ready && !skip_start && !skip_position[3]);

    if (start_of_frame)
      restart_armed <= 1'b1;
    else if (slot_marker || (frame_step && !kind_header && (!kind_body || hit_byte == 2'd2)))
      restart_armed <= 1'b0;

    if (slot_cut) window_taken <= 1'b0;
    if (frame_cut) begin
      in_frame <= 1'b0;
      restart_armed <= 1'b0;
      hit_last <= 1'b0;
      crc_next <= 1'b0;
    end
    if (skip_cut) begin
      skip_active <= 1'b0;
      skip_ready <= 1'b0;
      skip_load <= 1'b0;
    end

    if (rst) begin
      window_taken <= 1'b1;
      frame_current <= 1'b0;
      skip_current <= 1'b0;
      in_frame <= 1'b0;
      restart_armed <= 1'b0;
      hit_last <= 1'b0;
      crc_next <= 1'b0;
      skip_active <= 1'b0;
      skip_ready <= 1'b0;
      skip_load <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && skip_ready != (skip_active && skip_timer == 2'd3))
      $error("link_rx_lane: skip_ready differs from the skip timer");
    if (!rst && skip_load != (skip_ready && !skip_position[3]))
      $error("link_rx_lane: skip_load differs from the skip position");
    if (!rst && in_frame && frame_current != (frame_tag == window_tag))
      $error("link_rx_lane: frame_current differs from the frame's tag");
    if (!rst && skip_active && skip_current != (skip_tag == window_tag))
      $error("link_rx_lane: skip_current differs from the skip's tag");
    if (!rst && in_frame && first_hit != (hit_number == 3'd0 && !crc_next))
      $error("link_rx_lane: first_hit differs from the hit number");
    if (!rst && !in_frame && (hit_last || crc_next))
      $error("link_rx_lane: hit_last or crc_next outside a frame");
    if (!rst && restart_armed != (in_frame && frame_current && first_hit))
      $error("link_rx_lane: restart_armed differs from the frame flags");
    if (!rst && sym_frame_start != (sym_valid && sym_start && !slot_cut))
      $error("link_rx_lane: sym_frame_start differs from the symbol and the cut");
  end
`endif

  // Hit and status outputs. A frame and a skip never end a position in the
  // same cycle, because the skip waits while the lane takes a frame symbol.
  // The hit registers load also at a hit's end that a restart drops, which
  // keeps the restart off their enable; no hit is pending then.
  always_ff @(posedge clk) begin
    hit_write <= (hit_end && !frame_cut) || (skip_hit && !skip_cut);
    if (sym_valid && hit_last) begin
      hit_tag <= frame_tag;
      hit_index <= hit_number;
      hit_used <= hit_live && !hit_error && !sym_error;
      hit_word <= {hit_high, sym_byte};
    end else if (skip_hit) begin
      hit_tag <= skip_tag;
      hit_index <= skip_position[2:0];
      hit_used <= 1'b0;
      hit_word <= '0;
    end

    status_write <= (frame_end && !frame_cut) || (skip_end && !skip_cut);
    frame_done <= (frame_end && !frame_cut) || (skip_end && !skip_cut);
    frame_bad <= frame_end ? header_mismatch || code_errors || sym_error : skip_end;
    if (frame_end) begin
      status_tag <= frame_tag;
      if (status_fixed)          status_code <= status_early;
      else if (sym_error)        status_code <= LANE_CODE;
      else if (sym_byte != crc)  status_code <= LANE_CRC;
      else                       status_code <= status_clean;
    end else if (skip_end) begin
      status_tag <= skip_tag;
      status_code <= LANE_MISSING;
    end

    if (rst) begin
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

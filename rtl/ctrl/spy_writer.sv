// Spy record writer. The receivers present one hit slot of five lanes per
// cycle, and the record wants the hits in hit ID order, so each event's hits
// go by hit ID into five banks of a hold RAM, hit h in bank h mod 5, and are
// read back five IDs a cycle in ID order once the window has closed. The hits
// that are present fill twelve hit registers by their record position modulo
// 12, and each of the eight pre-buffer columns takes its words from fixed
// halves of these registers. The lane counts go ahead of the hits as five
// words' worth of hit positions. At the transmit record a second path writes
// the header, the lane flags, the seeds and the trailer one word a cycle; it
// wins a column over the hit path, which then writes a cycle later.
module spy_writer import seeder_pkg::*; (
  input  logic         clk,
  input  logic         rst,

  input  logic         rx_read_start,
  input  prebuffer_slot_t rx_read_buffer,
  input  logic [23:0]  rx_hit_valid,
  input  hit_word_t    rx_hit_word [24],

  input  logic         tx_record_valid,
  input  prebuffer_slot_t tx_record_buffer,
  input  event_word_t  tx_event_word,
  input  logic [23:0]  tx_lane_flags,
  input  seed_word_t   tx_seeds [32],

  output logic [7:0]   write_enable,
  output logic [8:0]   write_row [8],
  output logic [35:0]  write_word [8]
);

  localparam int BANKS = 5;
  localparam int SCAN_ROWS = 39;     // 195 hit IDs, five a row
  localparam int HIT_SLOTS = 12;     // one pre-buffer row holds twelve hits
  localparam int SEED_WORDS = 44;

  // receiver window
  logic       leading, window_active, window_done;
  logic [1:0] lead;
  logic [2:0] group, slot;
  logic [4:0] group_hot;
  prebuffer_slot_t read_prebuffer;
  logic       read_buffer;

  always_ff @(posedge clk)
    if (rst) begin
      leading       <= 1'b0;
      lead          <= '0;
      window_active <= 1'b0;
      window_done   <= 1'b0;
      group         <= '0;
      group_hot     <= '0;
      slot          <= '0;
      read_prebuffer <= '0;
      read_buffer   <= 1'b0;
    end else begin
      window_done <= window_active && group == 3'd4 && slot == 3'd7;
      if (rx_read_start) begin
        // window cycle 0 is four cycles after the read start
        leading       <= 1'b1;
        lead          <= 2'd2;
        window_active <= 1'b0;
        window_done   <= 1'b0;
        read_prebuffer <= rx_read_buffer;
        read_buffer   <= !read_buffer;
      end else if (leading) begin
        lead <= lead - 2'd1;
        if (lead == 2'd0) begin
          leading       <= 1'b0;
          window_active <= 1'b1;
          group         <= '0;
          group_hot     <= 5'b00001;
          slot          <= '0;
        end
      end else if (window_active) begin
        group_hot <= {group_hot[3:0], group_hot[4]};
        if (group == 3'd4) begin
          group <= '0;
          slot  <= slot + 3'd1;
          if (slot == 3'd7) window_active <= 1'b0;
        end else begin
          group <= group + 3'd1;
        end
      end
    end

  // lane counts
  logic [3:0] lane_count [24];

  always_ff @(posedge clk)
    for (int lane = 0; lane < 24; lane++)
      if (rx_read_start)
        lane_count[lane] <= '0;
      else if (window_active && group_hot[lane / 5] && rx_hit_valid[lane])
        lane_count[lane] <= lane_count[lane] + 4'd1;

  // capture: position p takes lane 5*group + p
  logic       capture_active, capture_buffer;
  logic [2:0] capture_group, capture_slot;
  logic [4:0] capture_turn;          // slot mod 5, one-hot
  logic [4:0] capture_valid;
  hit_word_t  capture_word [5];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      logic      valid;
      hit_word_t word;
      valid = 1'b0;
      word  = '0;
      for (int g = 0; g < 5; g++)
        if (5 * g + p < 24 && group_hot[g]) begin
          valid = valid | rx_hit_valid[5 * g + p];
          word  = word | rx_hit_word[5 * g + p];
        end
      capture_valid[p] <= window_active && valid;
      capture_word[p]  <= word;
    end
    capture_active <= !rst && window_active;
    capture_group  <= group;
    capture_slot   <= slot;
    capture_turn   <= 5'(1) << (slot % 5);
    capture_buffer <= read_buffer;
  end

  // Hit ID 40*group + 8*p + slot lies in bank (3*p + slot) mod 5, so position
  // p goes to bank b when p = 2*(b - slot) mod 5, at row (hit ID) div 5.

  function automatic logic [2:0] row_in_group(input int bank, input logic [2:0] hit_slot);
    logic [2:0] row;
    row = '0;
    for (int j = 0; j < 8; j++)
      if (hit_slot == 3'(j)) row = 3'((8 * ((2 * (bank + 10 - j)) % 5) + j) / 5);
    return row;
  endfunction

  // scan
  logic       scan_issue, scan_pseudo, scan_buffer;
  logic [5:0] scan_row;
  prebuffer_slot_t scan_prebuffer;
  logic [1:0] batch_hits;            // the read's two register stages
  logic       batch_last, issue_last;
  logic [24:0] held [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bank
    (* ram_style = "block" *) logic [24:0] hold [128];
    logic [24:0] read_word, read_held, write_data;

    always_comb begin
      write_data = '0;
      for (int p = 0; p < 5; p++)
        if (capture_turn[(b + 15 - 3 * p) % 5]) write_data = write_data | {capture_valid[p], capture_word[p]};
    end

    always_ff @(posedge clk)
      if (capture_active)
        hold[{capture_buffer, capture_group, row_in_group(b, capture_slot)}] <= write_data;

    always_ff @(posedge clk) begin
      read_word <= hold[{scan_buffer, scan_row}];
      read_held <= read_word;
    end

    assign held[b] = read_held;
  end

  always_ff @(posedge clk)
    if (rst) begin
      scan_issue  <= 1'b0;
      scan_pseudo <= 1'b0;
      scan_buffer <= 1'b0;
      scan_row    <= '0;
      scan_prebuffer <= '0;
      batch_hits  <= '0;
      batch_last  <= 1'b0;
      issue_last  <= 1'b0;
    end else begin
      scan_pseudo <= window_done;
      if (window_done) begin
        scan_issue  <= 1'b1;
        scan_row    <= '0;
        scan_buffer <= read_buffer;
        scan_prebuffer <= read_prebuffer;
      end else if (scan_issue) begin
        scan_row <= scan_row + 6'd1;
        if (scan_row == 6'(SCAN_ROWS - 1)) scan_issue <= 1'b0;
      end
      issue_last <= scan_issue && scan_row == 6'(SCAN_ROWS - 1);
      batch_hits <= {batch_hits[0], scan_issue};
      batch_last <= issue_last;
    end

  // batch of five items: the lane counts first, then five hit IDs a cycle
  logic [119:0] count_block;
  hit_word_t    item_word [5];
  logic [4:0]   item_valid;

  always_comb begin
    count_block = '0;
    for (int lane = 0; lane < 24; lane++) count_block[72 - 36 * (lane / 8) + 4 * (lane % 8) +: 4] = lane_count[lane];
    for (int i = 0; i < 5; i++) begin
      item_word[i]  = scan_pseudo ? count_block[119 - 24 * i -: 24] : held[i][23:0];
      item_valid[i] = scan_pseudo || (batch_hits[1] && held[i][24]);
    end
  end

  // Hit registers by record position m modulo 12, which is group m div 3
  // modulo 4 and place m mod 3. A batch is first compacted and registered,
  // then laid over the groups from the position of its first item.
  hit_word_t  hit_slot_word [HIT_SLOTS];
  hit_word_t  packed_next [5], packed_word [5];
  logic [2:0] count_next, item_count;
  logic       packed_pseudo, packed_last;
  logic [1:0] place;                 // place of the next item in its group
  logic [1:0] group_next;            // its group modulo 4
  hit_word_t  window_word [7];
  logic [6:0] window_valid;

  always_comb begin
    logic [2:0] rank;
    rank = '0;
    for (int k = 0; k < 5; k++) packed_next[k] = '0;
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k <= i; k++)
        if (item_valid[i] && rank == 3'(k)) packed_next[k] = packed_next[k] | item_word[i];
      rank = rank + 3'(item_valid[i]);
    end
    count_next = rank;

    for (int q = 0; q < 7; q++) begin
      window_word[q]  = '0;
      window_valid[q] = 1'b0;
      for (int a = 0; a < 3; a++)
        if (place == 2'(a) && q >= a && q - a < 5) begin
          window_word[q]  = packed_word[q - a];
          window_valid[q] = 3'(q - a) < item_count;
        end
    end
  end

  always_ff @(posedge clk) begin
    packed_word   <= packed_next;
    item_count    <= rst ? 3'd0 : count_next;
    packed_pseudo <= !rst && scan_pseudo;
    packed_last   <= !rst && batch_last;
  end

  always_ff @(posedge clk)
    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 3; s++)
        for (int d = 0; d < 3; d++)
          if (2'(r) == group_next + 2'(d) && 3 * d + s < 7 && window_valid[3 * d + s])
            hit_slot_word[3 * r + s] <= window_word[3 * d + s];

  // Words of the hit path are counted from record word 2. A batch of n items
  // adds 2n half hits (12 bits each), three to a word; the counts fill words
  // 2 to 4 and the first half hit of the count block is never written.
  logic [7:0] next_word;             // record word the next finished hit-path word goes to
  logic [1:0] half_hits;
  logic [7:0] hits_seen;
  logic [2:0] new_words;
  logic [1:0] next_half_hits;
  logic [3:0] half_sum;

  // division by three as a table, to keep it off the carry chains
  function automatic logic [4:0] thirds(input logic [3:0] value);
    logic [4:0] result;
    result = '0;
    for (int v = 0; v < 16; v++)
      if (value == 4'(v)) result = {3'(v / 3), 2'(v % 3)};
    return result;
  endfunction

  always_comb begin
    half_sum = 4'(half_hits) + 4'(2 * item_count);
    {new_words, next_half_hits} = thirds(half_sum);
    if (packed_pseudo) begin
      new_words      = 3'd3;
      next_half_hits = 2'd0;
    end else if (packed_last && next_half_hits != 2'd0) begin
      new_words = new_words + 3'd1;
    end
  end

  // Per event: hits and hit words, by pre-buffer slot modulo 4. The events
  // kept between a read start and its record are at most three consecutive
  // pre-buffer slots. A dropped event shares its number with the event that
  // replaces it and writes here before that event does.
  logic [3:0][7:0] event_hits, event_hit_words;

  always_ff @(posedge clk)
    if (rst) begin
      place      <= '0;
      group_next <= '0;
      next_word  <= 8'd2;
      half_hits  <= '0;
      hits_seen  <= '0;
    end else if (window_done) begin
      place      <= 2'd1;           // the count block starts at position -5
      group_next <= 2'd2;
      next_word  <= 8'd2;
      half_hits  <= '0;
      hits_seen  <= '0;
    end else begin
      place      <= thirds(4'(place) + 4'(item_count))[1:0];
      group_next <= group_next + 2'(thirds(4'(place) + 4'(item_count))[4:2]);
      next_word  <= next_word + 8'(new_words);
      half_hits  <= next_half_hits;
      if (!packed_pseudo) hits_seen <= hits_seen + 8'(item_count);
      if (packed_last) begin
        event_hits[scan_prebuffer[1:0]]      <= hits_seen + 8'(item_count);
        event_hit_words[scan_prebuffer[1:0]] <= next_word + 8'(new_words) - 8'd5;
      end
    end

  // Columns with a finished word of the hit path, written from the hit
  // registers in the next cycle or, if the record path takes the column, in
  // the one after. The hits that would overwrite the word are at least
  // eleven positions later and reach the registers two batches later.
  logic [7:0] pending;
  logic [4:0] pending_row [8];
  logic [1:0] pending_fields [8];    // fields of the word that hold data, from the left
  logic [7:0] record_here;
  logic [4:0] next_row;

  assign next_row = next_word[7:3] + 5'd1;

  always_ff @(posedge clk)
    if (rst) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [2:0] offset;
        offset = 3'(c) - next_word[2:0];
        if (3'(offset) < new_words) begin
          pending[c]        <= 1'b1;
          pending_row[c]    <= (3'(c) >= next_word[2:0]) ? next_word[7:3] : next_row;
          pending_fields[c] <= (packed_last && next_half_hits != 2'd0 && offset == new_words - 3'd1)
                               ? next_half_hits : 2'd3;
        end else if (!record_here[c]) begin
          pending[c] <= 1'b0;
        end
      end
    end

  // record path: header, lane flags, seeds, trailer
  typedef enum logic [1:0] {HEADER, FLAGS, SEEDS, TRAILER} record_part_t;

  record_part_t  record_part;
  logic          record_active;
  logic [5:0]    seeds_left;
  logic [1:0]    seed_tail;          // seed count modulo 3, for the last seed word
  logic [7:0]    seed_start, word_next;
  logic [7:0]    hits_held;
  logic [SEED_WORDS-1:0] seed_select;
  logic          record_valid;
  logic [7:0]    record_index;
  prebuffer_slot_t record_prebuffer;
  logic [35:0]   record_word;
  logic [1583:0] seed_stream;
  logic [5:0]    seed_count;

  function automatic logic [5:0] words_of_seeds(input logic [5:0] seeds);
    logic [5:0] words;
    words = '0;
    for (int k = 0; k <= 32; k++)
      if (seeds == 6'(k)) words = 6'((4 * k + 2) / 3);
    return words;
  endfunction

  function automatic logic [1:0] seeds_modulo_3(input logic [5:0] seeds);
    logic [1:0] remainder;
    remainder = '0;
    for (int k = 0; k <= 32; k++)
      if (seeds == 6'(k)) remainder = 2'(k % 3);
    return remainder;
  endfunction

  always_comb begin
    seed_stream = '0;
    for (int k = 0; k < 32; k++) seed_stream[1583 - 48 * k -: 48] = tx_seeds[k];
  end

  assign seed_count = tx_event_word[EW_SEED_COUNT_LO +: 6];

  always_ff @(posedge clk)
    if (rst) begin
      record_active <= 1'b0;
      record_valid  <= 1'b0;
      record_part   <= HEADER;
      seed_select   <= '0;
    end else begin
      record_valid <= 1'b0;
      if (tx_record_valid) begin
        record_active <= 1'b1;
        record_part   <= HEADER;
        record_prebuffer <= tx_record_buffer;
        hits_held     <= event_hits[tx_record_buffer[1:0]];
        seed_start    <= 8'd5 + event_hit_words[tx_record_buffer[1:0]];
        seeds_left    <= words_of_seeds(seed_count);
        seed_tail     <= seeds_modulo_3(seed_count);
        seed_select   <= '0;
      end else if (record_active) begin
        logic [35:0] seed_word;
        seed_word = '0;
        for (int i = 0; i < SEED_WORDS; i++)
          if (seed_select[i]) seed_word = seed_word | seed_stream[1583 - 36 * i -: 36];
        // the last seed word keeps only the seeds below the count
        if (seeds_left == 6'd1)
          case (seed_tail)
            2'd1: seed_word[23:0] = '0;
            2'd2: seed_word[11:0] = '0;
            default: ;
          endcase

        record_valid <= 1'b1;
        seed_select  <= {seed_select[SEED_WORDS-2:0], record_part == FLAGS};
        case (record_part)
          HEADER: begin
            record_index <= 8'd0;
            record_word  <= {4'hA, tx_event_word[15:0], hits_held, seed_count,
                             tx_event_word[EW_RELOAD], tx_event_word[EW_FLUSHED]};
            record_part  <= FLAGS;
          end
          FLAGS: begin
            record_index <= 8'd1;
            record_word  <= {12'd0, tx_lane_flags};
            word_next    <= seed_start;
            record_part  <= seeds_left != '0 ? SEEDS : TRAILER;
          end
          SEEDS: begin
            record_index <= word_next;
            record_word  <= seed_word;
            word_next    <= word_next + 8'd1;
            seeds_left   <= seeds_left - 6'd1;
            if (seeds_left == 6'd1) record_part <= TRAILER;
          end
          default: begin
            record_index  <= word_next;
            record_word   <= {4'hE, tx_event_word[15:0], 8'd0, word_next + 8'd1};
            record_active <= 1'b0;
          end
        endcase
      end
    end

  // pre-buffer columns
  function automatic int field_slot(input int column, input int field);
    return ((3 * column + 9 + field) % 24) / 2;
  endfunction

  function automatic int field_half(input int column, input int field);
    return ((3 * column + 9 + field) % 24) % 2;
  endfunction

  always_comb
    for (int c = 0; c < 8; c++) begin
      logic [35:0] word;
      for (int f = 0; f < 3; f++) begin
        word[35 - 12 * f -: 12] = field_half(c, f) == 0 ? hit_slot_word[field_slot(c, f)][23:12]
                                                        : hit_slot_word[field_slot(c, f)][11:0];
        if (2'(f) >= pending_fields[c]) word[35 - 12 * f -: 12] = '0;
      end
      record_here[c]  = record_valid && record_index[2:0] == 3'(c);
      write_enable[c] = record_here[c] || pending[c];
      write_row[c]    = record_here[c] ? {record_prebuffer, record_index[7:3]} : {scan_prebuffer, pending_row[c]};
      write_word[c]   = record_here[c] ? record_word : word;
    end

`ifndef SYNTHESIS
  // The record path reads the seeds until core cycle 197 of the slot, and the
  // merger keeps its record until its next publish, one slot later.
  seed_word_t seeds_seen [32];

  always_ff @(posedge clk) begin
    if (tx_record_valid) seeds_seen <= tx_seeds;
    if (!rst && record_active && !tx_record_valid)
      for (int k = 0; k < 32; k++)
        if (tx_seeds[k] != seeds_seen[k])
          $error("spy_writer: seed %0d changed while the record of pre-buffer slot %0d was written", k, record_prebuffer);
    if (!rst && window_done && scan_issue)
      $error("spy_writer: a hit window closed while the previous event was still read");
  end
`endif

endmodule

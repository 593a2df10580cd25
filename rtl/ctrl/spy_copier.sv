// Spy copier in the SRAM domain. Accepts wait in an eight-deep queue, each
// naming a pre-buffer slot and the slot count of its event. The copier takes
// them in order, reads the record from the pre-buffer row by row (eight SRAM
// words per 288-bit row, two cycles from row address to data) and writes it to
// the SRAM as record number spy_pointer. The record length comes from the
// header's hit and seed counts. An accept is refused and counted when the
// queue is full, while the buffer is frozen, when its event's slot was cut
// short and has no record, or when its event is more than START_LIMIT slots
// old at the start of its copy. A record
// whose trailer does not carry the header's event number and length is
// counted as a copy mismatch. A freeze refuses new accepts and keeps queued
// ones waiting, and a copy already running is finished. The copy cut off by a
// reset of the domain and the accepts waiting in the queue are counted as
// refused accepts once the reset is over.
module spy_copier (
  input  logic         clk,
  input  logic         rst,

  input  logic         accept,
  input  logic [3:0]   accept_buffer_slot,
  input  logic         accept_cut,
  input  logic [7:0]   accept_event_slot,
  input  logic [7:0]   slot_count,
  input  logic         freeze,

  output logic [8:0]   row_address,
  input  logic [287:0] row_data,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [19:0]  write_address,
  output logic [35:0]  write_data,

  output logic [11:0]  spy_pointer,
  output logic [31:0]  spy_wraps,
  output logic         refused_accept,
  output logic         copy_mismatch
);

  // A copy takes at most 246 SRAM cycles (4.1 slots). Started within 13 slots
  // of its event, it stays ahead of the writer that reuses the pre-buffer
  // slot 16 slots after the event, which starts at core cycle 65 and follows
  // row by row.
  localparam int START_LIMIT = 13;

  // freeze comes from the control domain
  logic [1:0] freeze_sync;
  logic       frozen;

  always_ff @(posedge clk) freeze_sync <= {freeze_sync[0], freeze};

  assign frozen = freeze_sync[1];

  // accept queue
  logic [12:0] queue [8];
  logic [3:0]  queue_head, queue_tail, queue_count;
  logic [3:0]  queue_next;
  logic        queue_full, queue_empty, push, refuse_new, take;

  assign push       = accept && !frozen && !queue_full;
  assign refuse_new = accept && (frozen || queue_full);
  assign queue_next = queue_count + 4'(push) - 4'(take);

  always_ff @(posedge clk)
    if (push) queue[queue_tail[2:0]] <= {accept_cut, accept_buffer_slot, accept_event_slot};

  // fill level and its flags in registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      queue_full  <= 1'b0;
      queue_empty <= 1'b1;
    end else begin
      if (push) queue_tail <= queue_tail + 4'd1;
      if (take) queue_head <= queue_head + 4'd1;
      queue_count <= queue_next;
      queue_full  <= queue_next == 4'd8;
      queue_empty <= queue_next == 4'd0;
    end

  // copy
  typedef enum logic [1:0] {IDLE, FETCH, WRITE} state_t;

  state_t      state;
  logic [3:0]  buffer_slot;
  logic [4:0]  row;
  logic [2:0]  column;
  logic [7:0]  length, written;
  logic [1:0]  fetch_wait;
  logic [287:0] row_words;
  logic        head_refused, head_fresh;
  logic [7:0]  age;

  // The refusal of the queue's head, for a cut slot or its age, is
  // registered, so a head is taken only once it has stood at the head for a
  // cycle.
  assign age = slot_count - queue[queue_head[2:0]][7:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_refused <= 1'b0;
      head_fresh   <= 1'b0;
    end else begin
      head_refused <= queue[queue_head[2:0]][12] || age > 8'(START_LIMIT);
      head_fresh   <= !take && !queue_empty;
    end

  // A freeze holds the queue, and a refused head waits a cycle when a new
  // accept is refused, so that both refusals are counted.
  assign take = state == IDLE && !queue_empty && head_fresh && !frozen && !(head_refused && refuse_new);

  // words of the record from its header: 5, hits (three in two words), seeds
  // (three in four words), trailer
  function automatic logic [7:0] record_length(logic [35:0] header);
    logic [8:0] hits, seeds;
    hits  = 9'(header[15:8]);
    seeds = 9'(header[7:2]);
    return 8'(6 + (2 * hits + 2) / 3 + (4 * seeds + 2) / 3);
  endfunction

  logic [35:0] word_out, header;
  logic        trailer_written, header_loaded;
  logic        copy_start, copy_end, refusal;

  assign word_out   = row_words[36 * column +: 36];
  assign copy_start = state == IDLE && take && !head_refused;
  assign copy_end   = state == WRITE && (!write_valid || write_ready) && written == length - 8'd1;
  assign refusal    = refuse_new || (state == IDLE && take && head_refused);

  // Accepts lost to a reset. copy_open marks a running copy and waiting
  // follows the queue's fill level, and both keep their values through the
  // reset. In the first cycle after the reset they are added to dropped, which
  // is counted down from the next cycle on, one in every cycle without another
  // refusal. All three change only out of reset and after a registered
  // reset_seen, so the asynchronous start of a reset cannot clear them
  // uncounted. Eight bits are ample. A reset adds at most nine, and each
  // accept that the next reset finds was queued in a cycle without a refusal,
  // so dropped gains at most one per reset beyond the nine.
  logic       copy_open = 1'b0, reset_seen = 1'b1;
  logic [3:0] waiting = '0;
  logic [7:0] dropped = '0;

  always_ff @(posedge clk) begin
    reset_seen <= rst;
    if (!rst) begin
      waiting <= queue_next;
      if (reset_seen)      copy_open <= 1'b0;
      else if (copy_start) copy_open <= 1'b1;
      else if (copy_end)   copy_open <= 1'b0;
      if (reset_seen)                     dropped <= dropped + 8'(waiting) + 8'(copy_open);
      else if (!refusal && dropped != '0) dropped <= dropped - 8'd1;
    end
  end

  // The refusal pulse has no asynchronous reset, so a reset that starts in its
  // cycle cannot clear it before the counter takes it.
  initial refused_accept = 1'b0;

  always_ff @(posedge clk)
    refused_accept <= !rst && (refusal || (dropped != '0 && !reset_seen));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= IDLE;
      buffer_slot    <= '0;
      row            <= '0;
      column         <= '0;
      length         <= '0;
      written        <= '0;
      fetch_wait     <= '0;
      row_words      <= '0;
      write_valid    <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
      spy_pointer    <= '0;
      spy_wraps      <= '0;
      copy_mismatch  <= 1'b0;
      trailer_written <= 1'b0;
      header         <= '0;
      header_loaded  <= 1'b0;
    end else begin
      trailer_written <= 1'b0;
      // The length is formed a cycle after the header arrives, away from the
      // pre-buffer's outputs. The first write's end test still sees the
      // previous length, 0 or at least 6, so it cannot end the copy.
      header_loaded   <= 1'b0;
      if (header_loaded) length <= record_length(header);
      // the trailer is checked in the cycle after it was loaded for writing
      copy_mismatch   <= trailer_written && write_data != {4'hE, header[31:16], 8'd0, length};
      if (write_valid && write_ready) write_valid <= 1'b0;

      case (state)
        IDLE:
          if (copy_start) begin
            state       <= FETCH;
            buffer_slot <= queue[queue_head[2:0]][11:8];
            row         <= '0;
            written     <= '0;
            fetch_wait  <= '0;
          end

        FETCH: begin
          fetch_wait <= fetch_wait + 2'd1;
          if (fetch_wait == 2'd2) begin
            row_words <= row_data;
            column    <= '0;
            state     <= WRITE;
            if (row == '0) begin
              header        <= row_data[35:0];
              header_loaded <= 1'b1;
            end
          end
        end

        WRITE:
          if (!write_valid || write_ready) begin
            write_valid   <= 1'b1;
            write_address <= {spy_pointer, written};
            write_data    <= word_out;
            written       <= written + 8'd1;
            column        <= column + 3'd1;
            if (written == length - 8'd1) begin
              state           <= IDLE;
              trailer_written <= 1'b1;
              spy_pointer   <= spy_pointer + 12'd1;
              if (spy_pointer == '1) spy_wraps <= spy_wraps + 32'd1;
            end else if (column == 3'd7) begin
              state      <= FETCH;
              row        <= row + 5'd1;
              fetch_wait <= '0;
            end
          end

        default: state <= IDLE;
      endcase
    end

  assign row_address = {buffer_slot, row};

endmodule

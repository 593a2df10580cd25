// Accept front end. accept_in is sampled on the machine clock, and each
// accept is written with the slot count of its slot into a dual-clock queue
// with Gray-coded pointers. The SRAM side takes one accept per cycle, names
// the event accept_delay slots back and hands it to the spy copier. The slot
// count is the slot tag extended to 8 bits, so it never reloads on a sync,
// and it reaches the SRAM domain as a Gray code, which changes once a slot.
// A history of the last 16 slots' pre-buffer slots gives the named event's
// record, and tells a slot that a sync or a restart cut short, which has none.
module spy_accept import seeder_pkg::*; (
  input  logic       clk_machine,
  input  logic       rst_machine,
  input  logic       accept_in,
  input  logic [3:0] m_slot_tag,
  input  prebuffer_slot_t m_slot_buffer,

  input  logic       clk_sram,
  input  logic       rst_sram,
  input  logic [3:0] accept_delay,
  output logic       accept,
  output prebuffer_slot_t accept_buffer_slot,
  output logic       accept_cut,
  output logic [7:0] accept_event_slot,
  output logic [7:0] slot_count
);

  // queue resets, each side's own and the other's synchronised
  logic [1:0] sram_reset_sync, machine_reset_sync;
  logic       machine_clear, sram_clear;

  always_ff @(posedge clk_machine or posedge rst_sram)
    if (rst_sram) sram_reset_sync <= 2'b11;
    else          sram_reset_sync <= {sram_reset_sync[0], 1'b0};

  always_ff @(posedge clk_sram or posedge rst_machine)
    if (rst_machine) machine_reset_sync <= 2'b11;
    else             machine_reset_sync <= {machine_reset_sync[0], 1'b0};

  assign machine_clear = rst_machine || sram_reset_sync[1];
  assign sram_clear    = rst_sram || machine_reset_sync[1];

  // machine side: slot count and accept sample
  // The tag steps by one each slot, so a tag below the one before is a wrap.
  logic [7:0] machine_slot, slot_before = '0, slot_gray;
  logic       accept_sample;

  assign machine_slot = {slot_before[7:4] + 4'(m_slot_tag < slot_before[3:0]), m_slot_tag};

  always_ff @(posedge clk_machine) begin
    slot_before   <= machine_slot;
    slot_gray     <= machine_slot ^ (machine_slot >> 1);
    accept_sample <= accept_in;
  end

  // pre-buffer slot of each slot, by slot count modulo 16
  prebuffer_slot_t buffer_history [16];

  initial for (int i = 0; i < 16; i++) buffer_history[i] = '0;

  always_ff @(posedge clk_machine)
    if (m_slot_tag != slot_before[3:0]) buffer_history[m_slot_tag] <= m_slot_buffer;

  // queue of eight slot counts
  logic [7:0] queue_slot [8];
  logic [3:0] write_pointer, write_gray, read_pointer, read_gray;
  logic [3:0] read_gray_sync [2], write_gray_sync [2];
  logic       queue_full, queue_empty;

  always_ff @(posedge clk_machine) begin
    read_gray_sync[0] <= read_gray;
    read_gray_sync[1] <= read_gray_sync[0];
  end

  assign queue_full = write_gray == {~read_gray_sync[1][3:2], read_gray_sync[1][1:0]};

  always_ff @(posedge clk_machine)
    if (accept_sample && !queue_full) queue_slot[write_pointer[2:0]] <= machine_slot;

  always_ff @(posedge clk_machine or posedge machine_clear)
    if (machine_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (accept_sample && !queue_full) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray    <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
    end

  // SRAM side
  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    for (int b = 0; b < 8; b++) gray_to_binary[b] = ^(gray >> b);
  endfunction

  logic [7:0] slot_gray_sync [2];
  logic [7:0] queue_cdc_slot;
  logic [3:0] delay_held;

  always_ff @(posedge clk_sram) begin
    write_gray_sync[0] <= write_gray;
    write_gray_sync[1] <= write_gray_sync[0];
    slot_gray_sync[0]  <= slot_gray;
    slot_gray_sync[1]  <= slot_gray_sync[0];
    slot_count         <= gray_to_binary(slot_gray_sync[1]);
    delay_held         <= accept_delay;
  end

  assign queue_empty = read_gray == write_gray_sync[1];

  // The entry was written before its pointer left the machine side.
  always_ff @(posedge clk_sram or posedge sram_clear)
    if (sram_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
      accept       <= 1'b0;
    end else begin
      accept <= !queue_empty;
      if (!queue_empty) begin
        read_pointer <= read_pointer + 4'd1;
        read_gray    <= (read_pointer + 4'd1) ^ ((read_pointer + 4'd1) >> 1);
      end
    end

  always_ff @(posedge clk_sram)
    if (!queue_empty) queue_cdc_slot <= queue_slot[read_pointer[2:0]];

  // Both entries read here were written in their slots' first cycles, no
  // later than the accept entered the queue, and with the delay at most 12
  // they are rewritten at least four machine cycles after it, well after the
  // few SRAM cycles the crossing takes. With no delay the slot after the named
  // one has not started, so its entry is not compared.
  logic [3:0] history_next;

  assign accept_event_slot  = queue_cdc_slot - 8'(delay_held);
  assign history_next       = accept_event_slot[3:0] + 4'd1;
  assign accept_buffer_slot = buffer_history[accept_event_slot[3:0]];
  assign accept_cut         = delay_held != '0 && buffer_history[history_next] == accept_buffer_slot;

endmodule

// Machine-domain slot timer. It counts 24 machine cycles per slot and sends a
// slot marker (event number, slot phase n mod 5, slot tag, reload bit) that
// holds for the whole slot, with m_slot_start high in the slot's first cycle.
// A sync sampled on an edge makes that edge the start of slot 0. Syncs on
// consecutive edges hold m_slot_start high, and every one of these slots
// steps the tag, so a receiver tells the slots apart by the tag. The
// pre-buffer slot steps only past a slot that ran its full length.
module slot_timer import seeder_pkg::*; (
  input  logic        clk_machine,
  input  logic        rst_machine,
  input  logic        rst_tag,
  input  logic        sync_in,

  output logic        m_slot_start,
  output logic [15:0] m_slot_event,
  output logic [2:0]  m_slot_phase,
  output slot_tag_t   m_slot_tag,
  output prebuffer_slot_t m_slot_buffer,
  output logic        m_slot_reload
);

  localparam int SLOT_CYCLES = 24;
  localparam int PHASES = 5;

  // The timer acts on the machine reset only once a register of its own has
  // seen it, so that its state, and with it the tag's enable, changes only on
  // a clock edge. An asynchronous assertion close to an edge could otherwise
  // step some bits of the tag and not others. The release is synchronous
  // already and takes effect at once, so the first slot after the reset
  // starts on the edge after the release.
  logic reset_held, reset_now;

  always_ff @(posedge clk_machine) reset_held <= rst_machine;

  assign reset_now = rst_machine && reset_held;

  logic [4:0] slot_count;
  logic       restart;

  logic        slot_end, begin_slot, sync_agrees;
  logic [15:0] event_next;
  logic [2:0]  phase_next;

  assign slot_end    = slot_count == 5'(SLOT_CYCLES - 1);
  assign begin_slot  = sync_in || slot_end || restart;
  assign event_next  = m_slot_event + 16'd1;
  assign phase_next  = (m_slot_phase == 3'(PHASES - 1)) ? 3'd0 : m_slot_phase + 3'd1;
  assign sync_agrees = slot_end && phase_next == 3'd0 && event_next == 16'd0;

  // counters and marker
  always_ff @(posedge clk_machine)
    if (reset_now) begin
      slot_count    <= '0;
      restart       <= 1'b1;
      m_slot_start  <= 1'b0;
      m_slot_event  <= '0;
      m_slot_phase  <= '0;
      m_slot_reload <= 1'b0;
    end else if (begin_slot) begin
      slot_count   <= '0;
      restart      <= 1'b0;
      m_slot_start <= 1'b1;
      if (sync_in || restart) begin
        m_slot_event  <= '0;
        m_slot_phase  <= '0;
        m_slot_reload <= restart || !sync_agrees;
      end else begin
        m_slot_event  <= event_next;
        m_slot_phase  <= phase_next;
        m_slot_reload <= 1'b0;
      end
    end else begin
      slot_count   <= slot_count + 5'd1;
      m_slot_start <= 1'b0;
    end

  // The tag counts every slot start and keeps counting through a machine
  // reset, so that records in flight never share a tag with the slots that
  // follow the reset. The pre-buffer slot steps where a slot ends at least 24
  // machine cycles after it started, the rule by which the core keeps an
  // event. slot_age runs on through a machine reset and saturates, because
  // the core measures from marker to marker whatever lies between.
  logic [4:0] slot_age;
  logic       slot_full;

  assign slot_full = slot_age == 5'(SLOT_CYCLES - 1);

  always_ff @(posedge clk_machine or posedge rst_tag)
    if (rst_tag) begin
      m_slot_tag    <= '0;
      m_slot_buffer <= '0;
      slot_age      <= '0;
    end else if (begin_slot && !reset_now) begin
      m_slot_tag    <= m_slot_tag + 1'b1;
      m_slot_buffer <= m_slot_buffer + prebuffer_slot_t'(slot_full);
      slot_age      <= '0;
    end else if (!slot_full) begin
      slot_age      <= slot_age + 5'd1;
    end

endmodule

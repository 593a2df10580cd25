// Slot timer against a cycle reference: slot length, phase, event number, tag, pre-buffer slot, sync, bursts and reload
`timescale 1ps/1ps

module tb_slot_timer;
  import seeder_pkg::*;

  localparam longint MCLK_PS = 25000;

  logic clk = 1'b0;
  logic rst_machine = 1'b1, rst_tag = 1'b1, sync_in = 1'b0;

  always #(MCLK_PS / 2) clk = ~clk;

  logic        m_slot_start, m_slot_reload;
  logic [15:0] m_slot_event;
  logic [2:0]  m_slot_phase;
  slot_tag_t   m_slot_tag;
  prebuffer_slot_t m_slot_buffer;

  slot_timer dut (
    .clk_machine(clk), .rst_machine, .rst_tag, .sync_in,
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag, .m_slot_buffer, .m_slot_reload);

  // Reference: cycle index inside the slot, and the marker the slot must carry.
  // A sync seen on an edge makes the cycle after that edge cycle 0 of slot 0.
  // The timer acts on an asserted machine reset one edge after it samples it,
  // and on its release at once. The pre-buffer slot steps at a slot start that
  // comes 24 or more edges after the one before, machine reset or not.
  int          ref_cycle;
  int          ref_event, ref_phase, ref_tag, ref_buffer, ref_since;
  bit          ref_reload, ref_valid, ref_after_reset;
  bit          ref_reset_held = 1'b1;
  int          errors, slots_seen, reloads_seen, burst_slots, buffer_steps, buffer_holds, reset_steps;

  task automatic expect_marker();
    if (m_slot_start !== (ref_cycle == 0) ||
        (ref_valid && (m_slot_event !== 16'(ref_event) || m_slot_phase !== 3'(ref_phase) ||
                       m_slot_tag !== SLOT_TAG_BITS'(ref_tag) || m_slot_reload !== ref_reload))) begin
      errors++;
      if (errors < 10)
        $display("ERROR: %0t: start %b event %0d phase %0d tag %0d reload %b, expected start %b event %0d phase %0d tag %0d reload %b",
                 $time, m_slot_start, m_slot_event, m_slot_phase, m_slot_tag, m_slot_reload,
                 ref_cycle == 0, ref_event, ref_phase, ref_tag, ref_reload);
    end
  endtask

  // the pre-buffer slot holds through a machine reset as well
  task automatic expect_buffer();
    if (m_slot_buffer !== PREBUFFER_SLOT_BITS'(ref_buffer)) begin
      errors++;
      if (errors < 10)
        $display("ERROR: %0t: pre-buffer slot %0d, expected %0d (tag %0d)", $time, m_slot_buffer,
                 ref_buffer, m_slot_tag);
    end
  endtask

  always @(posedge clk) begin
    bit sync_seen, reset_now;
    sync_seen = sync_in;
    reset_now = ref_reset_held && rst_machine;
    ref_reset_held = rst_machine;
    #1;
    ref_since++;
    if (rst_tag) begin
      ref_tag = 0;
      ref_buffer = 0;
      ref_since = 0;
    end
    if (reset_now) begin
      ref_cycle = -1;
      ref_valid = 1'b0;
      ref_after_reset = 1'b1;
    end else begin
      if (sync_seen && ref_cycle == 0) burst_slots++;
      if (sync_seen || ref_cycle == 23 || ref_after_reset) begin
        if (sync_seen || ref_after_reset) begin
          ref_reload = ref_after_reset || !(ref_cycle == 23 && (ref_phase + 1) % 5 == 0 &&
                                            (ref_event + 1) % 65536 == 0);
          ref_event = 0;
          ref_phase = 0;
        end else begin
          ref_reload = 1'b0;
          ref_event = (ref_event + 1) % 65536;
          ref_phase = (ref_phase + 1) % 5;
        end
        ref_tag = (ref_tag + 1) % (1 << SLOT_TAG_BITS);
        if (ref_since >= 24) begin
          ref_buffer = (ref_buffer + 1) % (1 << PREBUFFER_SLOT_BITS);
          buffer_steps++;
        end else begin
          buffer_holds++;
        end
        ref_since = 0;
        ref_cycle = 0;
        ref_valid = 1'b1;
        ref_after_reset = 1'b0;
        slots_seen++;
        if (ref_reload) reloads_seen++;
      end else begin
        ref_cycle++;
      end
      expect_marker();
    end
    expect_buffer();
  end

  // A machine reset from the middle of a slot's first cycle, released after
  // the given number of falling edges. The restart comes that many edges after
  // the slot start, and the pre-buffer slot steps past the slot if it ran 24.
  task automatic reset_in_slot(int edges);
    int buffer_before;
    wait_slot_start();
    buffer_before = m_slot_buffer;
    rst_machine = 1'b1;
    repeat (edges) @(negedge clk);
    rst_machine = 1'b0;
    wait_slot_start();
    if (m_slot_buffer !== PREBUFFER_SLOT_BITS'(buffer_before + (edges + 1 >= 24))) begin
      $display("ERROR: %0t: restart %0d edges after a slot start gave pre-buffer slot %0d after %0d",
               $time, edges + 1, m_slot_buffer, buffer_before);
      errors++;
    end
    if (edges + 1 >= 24) reset_steps++;
    repeat (24 * 2) @(posedge clk);
  endtask

  // sync held around one rising edge, as the testbench of the board drives it
  task automatic sync_on_edge(int cycles_from_now);
    repeat (cycles_from_now - 1) @(posedge clk);
    #(MCLK_PS - 3000);
    sync_in = 1'b1;
    @(posedge clk);
    #1000;
    sync_in = 1'b0;
  endtask

  // sync held over several consecutive rising edges
  task automatic sync_burst(int cycles_from_now, int edges);
    repeat (cycles_from_now - 1) @(posedge clk);
    #(MCLK_PS - 3000);
    sync_in = 1'b1;
    repeat (edges) @(posedge clk);
    #1000;
    sync_in = 1'b0;
  endtask

  // returns in the middle of a slot's first cycle
  task automatic wait_slot_start();
    do @(negedge clk); while (m_slot_start !== 1'b1);
  endtask

  int tag_before;

  initial begin
    errors = 0;
    slots_seen = 0;
    reloads_seen = 0;
    buffer_steps = 0;
    buffer_holds = 0;
    reset_steps = 0;
    ref_since = 0;
    ref_buffer = 0;
    repeat (3) @(posedge clk);
    #2000;
    rst_tag = 1'b0;
    rst_machine = 1'b0;

    // free running across two phase cycles and a tag wrap
    repeat (24 * 18) @(posedge clk);

    // sync in the middle of a slot
    sync_on_edge(7);
    repeat (24 * 7) @(posedge clk);

    // sync on a natural slot start that is not event 0 still reloads
    wait_slot_start();
    sync_on_edge(24);
    repeat (24 * 3) @(posedge clk);

    // sync exactly where the count wraps to event 0 at phase 0 changes nothing
    wait_slot_start();
    @(negedge clk);
    force dut.m_slot_event = 16'hFFFF;
    force dut.m_slot_phase = 3'd4;
    ref_event = 65535;
    ref_phase = 4;
    @(negedge clk);
    release dut.m_slot_event;
    release dut.m_slot_phase;
    sync_on_edge(22);
    @(negedge clk);
    if (m_slot_reload !== 1'b0 || m_slot_event !== 16'd0) begin
      $display("ERROR: %0t: a sync in step with the count set reload %b, event %0d",
               $time, m_slot_reload, m_slot_event);
      errors++;
    end
    repeat (24 * 2) @(posedge clk);

    // Syncs on three consecutive edges start three slots, each with its own
    // tag, and the first of them cuts a slot one cycle old.
    wait_slot_start();
    sync_burst(1, 3);
    repeat (24 * 2) @(posedge clk);
    wait_slot_start();
    sync_burst(9, 2);
    repeat (24 * 2) @(posedge clk);

    // a burst longer than five slots, in which the tag passes all its values
    wait_slot_start();
    sync_burst(5, 140);
    repeat (24 * 2) @(posedge clk);

    // A machine reset asserted just before the edge that starts a slot: the
    // timer still starts that slot, and the tag steps once more at the restart.
    wait_slot_start();
    repeat (23) @(posedge clk);
    #(MCLK_PS - 1);
    tag_before = m_slot_tag;
    rst_machine = 1'b1;
    repeat (4) @(negedge clk);
    rst_machine = 1'b0;
    wait_slot_start();
    if (m_slot_tag !== SLOT_TAG_BITS'(tag_before + 2) || m_slot_reload !== 1'b1) begin
      $display("ERROR: %0t: a reset just before a slot start gave tag %0d reload %b (tag before %0d)",
               $time, m_slot_tag, m_slot_reload, tag_before);
      errors++;
    end
    repeat (24 * 2) @(posedge clk);

    // machine-domain reset alone: slot timing restarts, the tag does not
    @(negedge clk);
    tag_before = m_slot_tag;
    rst_machine = 1'b1;
    repeat (5) @(negedge clk);
    rst_machine = 1'b0;
    wait_slot_start();
    if (m_slot_event !== 16'd0 || m_slot_phase !== 3'd0 || m_slot_reload !== 1'b1 ||
        m_slot_tag !== SLOT_TAG_BITS'(tag_before + 1)) begin
      $display("ERROR: %0t: after a machine reset event %0d phase %0d reload %b tag %0d (tag before %0d)",
               $time, m_slot_event, m_slot_phase, m_slot_reload, m_slot_tag, tag_before);
      errors++;
    end
    repeat (24 * 6) @(posedge clk);

    // restarts 23, 24 and 40 edges after a slot start
    reset_in_slot(22);
    reset_in_slot(23);
    reset_in_slot(39);

    // a burst that starts on the edge that ends a full slot
    wait_slot_start();
    sync_burst(24, 12);
    repeat (24 * 2) @(posedge clk);

    if (slots_seen < 40 || reloads_seen < 4 || burst_slots < 140 || buffer_holds < 150 || buffer_steps < 40
        || reset_steps != 2) begin
      $display("ERROR: only %0d slots, %0d reloads, %0d slots of a burst, %0d pre-buffer steps (%0d at a restart) and %0d holds were checked",
               slots_seen, reloads_seen, burst_slots, buffer_steps, reset_steps, buffer_holds);
      errors++;
    end
    if (errors != 0) $fatal(1, "FAIL: slot timer, %0d errors", errors);
    $display("PASS: slot timer, %0d slots, %0d reloads, %0d slots of a burst and %0d pre-buffer steps and %0d holds checked",
             slots_seen, reloads_seen, burst_slots, buffer_steps, buffer_holds);
    $finish;
  end

endmodule

// Accept front end behind the slot timer: the event slot, pre-buffer slot and cut mark of every accept across bursts of syncs and machine resets
`timescale 1ns/1ps

module tb_accept_front;
  import seeder_pkg::*;

  logic clk_machine = 1'b0, clk_sram = 1'b0;
  logic rst_tag = 1'b1, rst_machine = 1'b1, rst_sram = 1'b1;
  logic sync_in = 1'b0, accept_in = 1'b0;
  logic [3:0] accept_delay = 4'd4;

  always #12.5 clk_machine = !clk_machine;
  initial begin #1.3; forever #5 clk_sram = !clk_sram; end

  logic            m_slot_start, m_slot_reload;
  logic [15:0]     m_slot_event;
  logic [2:0]      m_slot_phase;
  slot_tag_t       m_slot_tag;
  prebuffer_slot_t m_slot_buffer;

  slot_timer timer (
    .clk_machine, .rst_machine, .rst_tag, .sync_in,
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag, .m_slot_buffer, .m_slot_reload);

  logic            accept, accept_cut;
  prebuffer_slot_t accept_buffer_slot;
  logic [7:0]      accept_event_slot, slot_count;

  spy_accept front (
    .clk_machine, .rst_machine, .accept_in, .m_slot_tag(m_slot_tag[3:0]), .m_slot_buffer,
    .clk_sram, .rst_sram, .accept_delay,
    .accept, .accept_buffer_slot, .accept_cut, .accept_event_slot, .slot_count);

  int errors = 0, checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Reference, from the machine edges alone: every slot start by its 8-bit
  // slot count, the edge it came on, and the full slots before it. A slot is
  // full when the next one starts 24 or more edges after it.
  longint edge_count = 0;
  int     slots = 0;
  longint start_edge [128];
  int     full_before [128];
  bit     started [128];
  int     last_slot = -1;
  int     full_count = 0;
  logic [6:0] tag_seen;
  bit     marker_seen = 1'b0;

  always @(posedge clk_machine) begin
    #1;
    edge_count++;
    if (m_slot_start && (!marker_seen || m_slot_tag != tag_seen)) begin
      int slot;
      slot = int'(m_slot_tag);
      if (last_slot >= 0 && edge_count - start_edge[last_slot] >= 24) full_count++;
      start_edge[slot] = edge_count;
      full_before[slot] = full_count;
      started[slot] = 1'b1;
      last_slot = slot;
      slots++;
      check(m_slot_buffer == PREBUFFER_SLOT_BITS'(full_count),
            $sformatf("slot of tag %0d: pre-buffer slot %0d, expected %0d", m_slot_tag, m_slot_buffer, full_count % 16));
    end
    marker_seen = m_slot_start;
    tag_seen = m_slot_tag;
  end

  // The reference uses the 7-bit tag as slot count, so the bench keeps well
  // inside 128 slot starts of any accept.
  function automatic int slot_of(input int count8);
    return count8 % 128;
  endfunction

  // accepts sent, in order, with the slot they were sampled in and their delay
  int sent_slot [$], sent_delay [$];
  int accepts_seen = 0, cut_seen = 0, full_seen = 0;

  always @(posedge clk_sram) begin
    #0.5;
    if (accept) begin
      int slot, delay, event_slot, next_slot;
      bit expect_cut;
      if (sent_slot.size() == 0) begin
        check(1'b0, "accept without one sent");
      end else begin
        slot = sent_slot.pop_front();
        delay = sent_delay.pop_front();
        event_slot = (slot - delay + 128) % 128;
        next_slot = (event_slot + 1) % 128;
        expect_cut = delay != 0 && started[next_slot] && start_edge[next_slot] - start_edge[event_slot] < 24;
        check(slot_of(int'(accept_event_slot)) == event_slot,
              $sformatf("accept of slot %0d, delay %0d: event slot %0d, expected %0d", slot, delay,
                        accept_event_slot, event_slot));
        check(accept_buffer_slot == PREBUFFER_SLOT_BITS'(full_before[event_slot]),
              $sformatf("accept of slot %0d, delay %0d: pre-buffer slot %0d, expected %0d", slot, delay,
                        accept_buffer_slot, full_before[event_slot] % 16));
        check(accept_cut == expect_cut,
              $sformatf("accept of slot %0d, delay %0d: cut %0b, expected %0b (slot %0d ran %0d cycles)", slot,
                        delay, accept_cut, expect_cut, event_slot, start_edge[next_slot] - start_edge[event_slot]));
        accepts_seen++;
        if (expect_cut) cut_seen++;
        else            full_seen++;
      end
    end
  end

  // stimulus on machine edges, held around the edge as the board's pins are
  task automatic on_edge(input bit sync, input bit accept_now);
    @(negedge clk_machine);
    #10;
    sync_in = sync;
    accept_in = accept_now;
    @(posedge clk_machine);
    #2;
    sync_in = 1'b0;
    accept_in = 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) on_edge(1'b0, 1'b0);
  endtask

  // An accept on the next edge belongs to the slot that runs after it. The
  // queue is left to drain before the delay changes again.
  task automatic send_accept(input int delay);
    accept_delay = 4'(delay);
    on_edge(1'b0, 1'b1);
    sent_slot.push_back(int'(m_slot_tag));
    sent_delay.push_back(delay);
  endtask

  task automatic drain;
    repeat (12) @(posedge clk_sram);
    #1;
  endtask

  task automatic wait_slot_end;
    while (timer.slot_count != 5'd23) wait_cycles(1);
  endtask

  initial begin
    #100;
    rst_tag = 1'b0;
    rst_sram = 1'b0;
    #50;
    rst_machine = 1'b0;
    wait_cycles(24 * 20);

    // steady slots, every delay, on a slot's first edge and inside it
    for (int delay = 0; delay <= 12; delay++) begin
      wait_slot_end();
      send_accept(delay);
      drain();
      wait_cycles(5);
      send_accept(delay);
      drain();
    end

    // An accept of event u - 4 on the edge that starts slot u, then 12 syncs
    // from machine cycle 1 to 5 of slot u. Slot u and the next eleven are cut,
    // and the new slot 0 has the low tag bits of u - 4. In the new slot 0 an
    // accept names one of the cut slots, and four slots later one names the
    // new slot 0.
    for (int delay = 1; delay <= 12; delay++) begin
      wait_slot_end();
      send_accept(4);
      wait_cycles(delay % 5);
      repeat (12) on_edge(1'b1, 1'b0);
      wait_cycles(2);
      send_accept(delay);
      drain();
      repeat (3) begin
        wait_slot_end();
        wait_cycles(1);
      end
      wait_slot_end();
      send_accept(4);
      drain();
      wait_cycles(24 * 17);
    end

    // With no delay the slot after the named one has not begun, and its
    // entry still holds a cut slot of a burst of 16.
    wait_slot_end();
    repeat (16) on_edge(1'b1, 1'b0);
    wait_cycles(2);
    send_accept(0);
    drain();
    wait_cycles(24 * 17);

    // a burst that starts on the edge ending a full slot keeps that slot
    wait_slot_end();
    repeat (3) on_edge(1'b1, 1'b0);
    wait_cycles(30);
    for (int delay = 1; delay <= 5; delay++) begin
      send_accept(delay);
      drain();
    end
    wait_cycles(24 * 17);

    // restarts 5, 23, 24 and 41 edges after a slot start
    for (int trial = 0; trial < 4; trial++) begin
      int hold;
      hold = trial == 0 ? 4 : trial == 1 ? 22 : trial == 2 ? 23 : 40;
      while (timer.slot_count != 5'd0) wait_cycles(1);
      @(negedge clk_machine);
      rst_machine = 1'b1;
      repeat (hold) @(negedge clk_machine);
      rst_machine = 1'b0;
      wait_cycles(30);
      for (int delay = 1; delay <= 3; delay++) begin
        send_accept(delay);
        drain();
      end
      wait_cycles(24 * 17);
    end

    drain();
    check(sent_slot.size() == 0, $sformatf("%0d accepts never came out", sent_slot.size()));
    check(cut_seen >= 15 && full_seen >= 50,
          $sformatf("only %0d accepts of cut slots and %0d of full slots checked", cut_seen, full_seen));
    if (errors == 0) $display("tb_accept_front: PASS, %0d accepts (%0d of cut slots), %0d checks", accepts_seen, cut_seen, checks);
    else             $display("tb_accept_front: FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule

// The transmitter against its previous implementation, cycle by cycle at the pins
`timescale 1ps/1ps
module tb_link_tx_equiv;
  import seeder_pkg::*;

  int slots, sync_chance;
  initial if (!$value$plusargs("slots=%d", slots)) slots = 3000;
  initial if (!$value$plusargs("sync_chance=%d", sync_chance)) sync_chance = 4000;   // 1 in N machine cycles
  localparam int CLOCK_TO_OUT_PS = 100;

  // Periods in the ratios of the board's clocks, two core, three link and six
  // edge clock cycles per machine cycle, all rising together as from one PLL.
  localparam int CORE_PS = 12000;
  localparam int LINK_PS = 8000;
  localparam int MACHINE_PS = 24000;

  // ---------------------------------------------------------------- clocks

  logic clk_core = 1'b0, sclk = 1'b0, eclk = 1'b0, clk_machine = 1'b0;
  always #(CORE_PS / 2) clk_core = !clk_core;
  always #(LINK_PS / 2) sclk = !sclk;
  always #(LINK_PS / 4) eclk = !eclk;
  always #(MACHINE_PS / 2) clk_machine = !clk_machine;

  // ---------------------------------------------------------------- devices

  logic         tx_rst = 1'b1, schedule_rst = 1'b1, rst_core = 1'b1;
  logic         m_slot_start = 1'b0;
  logic [15:0]  m_slot_event = '0;
  logic [2:0]   m_slot_phase = '0;
  slot_tag_t    m_slot_tag = '0;
  logic         tx_record_valid = 1'b0;
  slot_tag_t    tx_record_tag = '0;
  event_word_t  tx_event_word = '0;
  logic [23:0]  tx_lane_flags = '0;
  seed_word_t   tx_seeds [32];
  wire  [7:0]   pad_new, pad_previous;

  initial for (int k = 0; k < 32; k++) tx_seeds[k] = '0;

  link_tx u_new (
    .tx_pad(pad_new), .eclk, .sclk, .tx_rst, .schedule_rst, .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag,
    .clk_core, .rst_core, .tx_record_valid, .tx_record_tag, .tx_event_word, .tx_lane_flags, .tx_seeds);

  link_tx_previous u_previous (
    .tx_pad(pad_previous), .eclk, .sclk, .tx_rst, .m_slot_start, .m_slot_event, .m_slot_phase,
    .m_slot_tag(m_slot_tag[3:0]), .clk_core, .rst_core, .tx_record_valid, .tx_record_tag(tx_record_tag[3:0]), .tx_event_word,
    .tx_lane_flags, .tx_seeds);

  // ---------------------------------------------------------------- machine domain

  // Slots of 24 machine cycles. Now and then a sync restarts the slot count
  // at phase 0 and event 0 in the middle of a slot, as a sync or a machine
  // reset does. The tag runs on. No sync comes on the cycle after a slot
  // start, because the earlier transmitter took the two slots as one, which
  // was wrong, and the top-level sync cases cover it. No sync comes from four
  // slots before a transmit reset to four slots after it either, because the
  // earlier transmitter placed the frames of the first three markers after a
  // reset without regard to cut slots.
  int slot = -1;
  int syncs = 0;
  int last_sync_slot = -100, reset_end_slot = -100;

  initial begin : machine
    int count, event_number, phase;
    slot_tag_t  tag;
    repeat (20) @(posedge clk_machine);
    count = 0;
    event_number = 0;
    phase = 0;
    tag = '0;
    forever begin
      @(posedge clk_machine);
      if (count == 0 || (slot > 20 && count != 1 && !tx_rst && slot > reset_end_slot + 4 &&
                         $urandom % sync_chance == 0)) begin
        if (count != 0) begin
          syncs++;
          last_sync_slot = slot + 1;
          event_number = 0;
          phase = 0;
        end
        slot++;
        m_slot_start <= #(CLOCK_TO_OUT_PS) 1'b1;
        m_slot_event <= #(CLOCK_TO_OUT_PS) 16'(event_number);
        m_slot_phase <= #(CLOCK_TO_OUT_PS) 3'(phase);
        m_slot_tag <= #(CLOCK_TO_OUT_PS) tag;
        event_number++;
        phase = (phase + 1) % 5;
        tag++;
        count = 0;
      end else begin
        m_slot_start <= #(CLOCK_TO_OUT_PS) 1'b0;
      end
      count = (count + 1) % 24;
    end
  end

  // ---------------------------------------------------------------- resets

  int transmit_resets = 0, core_resets = 0;

  // The schedule starts at slot 0 and the transmitters at slot 3, where the
  // earlier transmitter placed the first three frames from the markers alone.
  // A transmit reset never ends in the link cycle after a marker, where the
  // earlier transmitter still placed a frame.
  initial begin : link_reset
    wait (slot == 0);
    @(posedge sclk);
    schedule_rst <= #(CLOCK_TO_OUT_PS) 1'b0;
    wait (slot == 3);
    @(posedge sclk);
    tx_rst <= #(CLOCK_TO_OUT_PS) 1'b0;
    forever begin
      repeat (1000 + $urandom % 30000) @(posedge sclk);
      while (slot < last_sync_slot + 4) @(posedge sclk);
      tx_rst <= #(CLOCK_TO_OUT_PS) 1'b1;
      transmit_resets++;
      repeat (1 + $urandom % 200) @(posedge sclk);
      @(negedge sclk);
      while (u_new.new_marker) @(negedge sclk);
      @(posedge sclk);
      tx_rst <= #(CLOCK_TO_OUT_PS) 1'b0;
      reset_end_slot = slot;
    end
  end

  // ---------------------------------------------------------------- core domain

  // The record of slot n comes in core cycle 150 to 156 counted from the start
  // of slot n, mostly 153, or not at all, and is held until the next one. A
  // core reset of 1 to 60 cycles starts now and then in the cycles around it.
  int records = 0;

  initial begin : core
    wait (slot == 1);
    @(posedge clk_core);
    rst_core <= #(CLOCK_TO_OUT_PS) 1'b0;
    forever begin
      int marker_slot, delay;
      @(posedge m_slot_start);
      marker_slot = slot;
      delay = ($urandom % 100 < 70) ? 153 : 150 + int'($urandom % 7);
      if ($urandom % 20 == 0)
        fork begin
          repeat ($urandom % 16) @(posedge clk_core);
          rst_core <= #(CLOCK_TO_OUT_PS) 1'b1;
          core_resets++;
          repeat (1 + $urandom % 60) @(posedge clk_core);
          rst_core <= #(CLOCK_TO_OUT_PS) 1'b0;
        end join_none
      repeat (delay - 144) @(posedge clk_core);
      if ($urandom % 25 != 0) begin
        event_word_t word;
        word = {$urandom, $urandom};
        word[21:16] = 6'($urandom % 33);
        tx_record_valid <= #(CLOCK_TO_OUT_PS) 1'b1;
        tx_record_tag <= #(CLOCK_TO_OUT_PS) SLOT_TAG_BITS'(marker_slot - 3);
        tx_event_word <= #(CLOCK_TO_OUT_PS) word;
        tx_lane_flags <= #(CLOCK_TO_OUT_PS) 24'($urandom);
        for (int k = 0; k < 32; k++) tx_seeds[k] <= #(CLOCK_TO_OUT_PS) {$urandom, $urandom};
        records++;
        @(posedge clk_core);
        tx_record_valid <= #(CLOCK_TO_OUT_PS) 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- comparison

  int errors = 0;
  longint link_cycles = 0, differing_cycles = 0;

  always @(negedge sclk) begin
    if (slot >= 0) link_cycles++;
    if (pad_new !== pad_previous || u_new.lane_word !== u_previous.lane_word) begin
      differing_cycles++;
      errors++;
      if (errors <= 20)
        $display("%0t slot %0d: pins %02x, previous %02x", $time, slot, pad_new, pad_previous);
    end
  end

  initial begin : finish
    wait (slot == slots);
    $display("equivalence: %0d slots, %0d link cycles, %0d records, %0d syncs, %0d transmit and %0d core resets",
             slot, link_cycles, records, syncs, transmit_resets, core_resets);
    $display("equivalence: %0d link cycles differ", differing_cycles);
    if (errors != 0) $fatal(1, "transmitter differs from its previous implementation");
    $display("PASS tb_link_tx_equiv");
    $finish;
  end

endmodule

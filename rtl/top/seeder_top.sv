// Triplet seeder board top level
module seeder_top
  import seeder_pkg::*;
#(
  parameter int VARIANT       = 0,
  parameter int ENGINES_BUILT = ENGINES
) (
  input  logic        mclk,
  input  logic        sync_in,
  input  logic        accept_in,
  input  logic [23:0] rx,
  output logic [7:0]  tx,
  input  logic        osc_clk,
  input  logic        reset_n,
  input  logic [2:0]  slot_addr,
  input  logic        spi_sck, spi_cs_n, spi_mosi,
  output logic        spi_miso,
  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n, sram_we_n, sram_oe_n, sram_adv_n,
  output logic [3:0]  led
);

  // Soft reset requests, one bit per domain: machine, core, link RX left,
  // link RX right, link TX, SRAM, control. The register port requests all but
  // the control domain's. The top-level testbench forces this vector by name.
  logic [6:0] soft_reset;
  logic [5:0] reset_request;

  assign soft_reset = {1'b0, reset_request};

  // machine clock PLL
  logic clk_edge, clk_core, clk_machine, machine_lock;

  (* LOC = "EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),   .CLKOP_DIV(2),   .CLKOP_CPHASE(1),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("DISABLED"),  .CLKOS_DIV(4),   .CLKOS_CPHASE(1),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),  .CLKOS2_DIV(6),  .CLKOS2_CPHASE(1), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"),  .CLKOS3_DIV(12), .CLKOS3_CPHASE(1), .CLKOS3_FPHASE(0)
  ) machine_pll (
    .CLKI(mclk), .CLKFB(clk_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_edge), .CLKOS(), .CLKOS2(clk_core), .CLKOS3(clk_machine),
    .LOCK(machine_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // local oscillator PLL
  logic clk_sram, clk_control, osc_lock;

  (* LOC = "EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6),  .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
  ) osc_pll (
    .CLKI(osc_clk), .CLKFB(clk_sram), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sram), .CLKOS(clk_control), .CLKOS2(), .CLKOS3(),
    .LOCK(osc_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // start of the link clocks
  logic rst_start;

  reset_sync start_reset (.clk(clk_machine), .async_reset(!reset_n || !machine_lock), .reset(rst_start));

  // The machine PLL sits in the upper left corner and reaches the right-hand
  // edge clocks only through the edge clock bridge. The bridge drives one
  // edge clock for banks 2 and 3, so the right receivers and the transmitters
  // share one edge clock and one divider.
  logic clk_edge_right;

  ECLKBRIDGECS edge_bridge (.CLK0(clk_edge), .CLK1(clk_edge), .SEL(1'b0), .ECSOUT(clk_edge_right));

  logic eclk_left, clk_rx_left, left_ready;
  logic eclk_right, clk_right, right_ready;
  logic [3:0] left_attempts, right_attempts;

  link_clock left_clock (
    .clk_edge(clk_edge), .clk_machine, .clk_core, .rst_start,
    .eclk(eclk_left), .sclk(clk_rx_left), .ready(left_ready), .attempts(left_attempts));

  link_clock right_clock (
    .clk_edge(clk_edge_right), .clk_machine, .clk_core, .rst_start,
    .eclk(eclk_right), .sclk(clk_right), .ready(right_ready), .attempts(right_attempts));

  // domain resets
  logic rst_core, rst_rx_left, rst_rx_right, rst_tx, rst_schedule, rst_sram, rst_control;
  /* verilator lint_off SYNCASYNCNET */
  logic rst_machine;
  /* verilator lint_on SYNCASYNCNET */
  logic machine_down, osc_down;

  assign machine_down = !reset_n || !machine_lock;
  assign osc_down     = !reset_n || !osc_lock;

  reset_sync machine_reset_sync (.clk(clk_machine), .async_reset(machine_down || soft_reset[0]), .reset(rst_machine));
  reset_sync core_reset_sync (.clk(clk_core), .async_reset(machine_down || soft_reset[1]), .reset(rst_core));
  reset_sync rx_left_reset_sync (.clk(clk_rx_left),
                                 .async_reset(machine_down || !left_ready || soft_reset[2]), .reset(rst_rx_left));
  reset_sync rx_right_reset_sync (.clk(clk_right),
                                  .async_reset(machine_down || !right_ready || soft_reset[3]), .reset(rst_rx_right));
  reset_sync tx_reset_sync (.clk(clk_right),
                            .async_reset(machine_down || !right_ready || soft_reset[4]), .reset(rst_tx));
  reset_sync schedule_reset_sync (.clk(clk_right), .async_reset(machine_down || !right_ready), .reset(rst_schedule));
  reset_sync sram_reset_sync (.clk(clk_sram), .async_reset(osc_down || soft_reset[5]), .reset(rst_sram));
  reset_sync control_reset_sync (.clk(clk_control), .async_reset(osc_down || soft_reset[6]), .reset(rst_control));

  // slot timing
  logic        m_slot_start, m_slot_reload;
  logic [15:0] m_slot_event;
  logic [2:0]  m_slot_phase;
  slot_tag_t   m_slot_tag;
  prebuffer_slot_t m_slot_buffer;

  slot_timer timer (
    .clk_machine, .rst_machine, .rst_tag(rst_start), .sync_in,
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag, .m_slot_buffer, .m_slot_reload);

  // board number, static after power-up
  logic [2:0] board_meta, board;

  always_ff @(posedge clk_core) begin
    board_meta <= slot_addr;
    board      <= board_meta;
  end

  // receivers
  logic            rx_read_start, rx_read_stop;
  slot_tag_t       rx_read_tag;
  prebuffer_slot_t rx_read_buffer;
  logic [23:0]     rx_hit_valid, rx_aligned;
  hit_word_t       rx_hit_word [24], left_hit_word [12], right_hit_word [12];
  lane_status_t    rx_status [24], left_status [12], right_status [12];
  logic [1:0]      rx_status_valid;
  logic [23:0]     lane_enable, lane_enable_register;

  // A new lane enable takes effect in the cycle before window cycle 0, so the
  // reads of the next event use it, and the status of the previous event,
  // registered in that same cycle, still uses the old value.
  logic [2:0] read_start_delay;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      read_start_delay <= '0;
      lane_enable      <= '1;
    end else begin
      read_start_delay <= {read_start_delay[1:0], rx_read_start};
      if (read_start_delay[2]) lane_enable <= lane_enable_register;
    end

  link_rx_bank #(.FIRST_LANE(0)) rx_left (
    .rx_pad(rx[11:0]), .eclk(eclk_left), .sclk(clk_rx_left), .rx_rst(rst_rx_left),
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag,
    .clk_core, .rst_core, .rx_read_start, .rx_read_tag, .rx_read_stop, .lane_enable(lane_enable[11:0]),
    .rx_hit_valid(rx_hit_valid[11:0]), .rx_hit_word(left_hit_word),
    .rx_status_valid(rx_status_valid[0]), .rx_status(left_status),
    .rx_aligned(rx_aligned[11:0]));

  link_rx_bank #(.FIRST_LANE(12)) rx_right (
    .rx_pad(rx[23:12]), .eclk(eclk_right), .sclk(clk_right), .rx_rst(rst_rx_right),
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag,
    .clk_core, .rst_core, .rx_read_start, .rx_read_tag, .rx_read_stop, .lane_enable(lane_enable[23:12]),
    .rx_hit_valid(rx_hit_valid[23:12]), .rx_hit_word(right_hit_word),
    .rx_status_valid(rx_status_valid[1]), .rx_status(right_status),
    .rx_aligned(rx_aligned[23:12]));

  // A bank that gives no status for the event, because a reset of its link
  // domain cut the read short, has its lanes counted as missing. Its status
  // registers still hold the previous event's codes.
  for (genvar lane = 0; lane < 12; lane++) begin : lane_join
    assign rx_hit_word[lane]      = left_hit_word[lane];
    assign rx_hit_word[lane + 12] = right_hit_word[lane];
    assign rx_status[lane]        = rx_status_valid[0] ? left_status[lane] : LANE_MISSING;
    assign rx_status[lane + 12]   = rx_status_valid[1] ? right_status[lane] : LANE_MISSING;
  end

  // seeding core
  logic          tx_record_valid;
  slot_tag_t     tx_record_tag;
  prebuffer_slot_t tx_record_buffer;
  event_word_t   tx_event_word;
  logic [23:0]   tx_lane_flags;
  seed_word_t    tx_seeds [32];
  table_write_t  table_write;
  count_report_t count_report;

  core_top #(.VARIANT(VARIANT), .ENGINES_BUILT(ENGINES_BUILT)) core (
    .clk_core, .rst_core, .board,
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag, .m_slot_buffer, .m_slot_reload,
    .rx_read_start, .rx_read_tag, .rx_read_buffer, .rx_read_stop,
    .rx_hit_valid, .rx_hit_word, .rx_status_valid(|rx_status_valid), .rx_status,
    .tx_record_valid, .tx_record_tag, .tx_record_buffer, .tx_event_word, .tx_lane_flags, .tx_seeds,
    .table_write, .count_report);

  // transmitters
  logic flushed_toggle;

  link_tx transmit (
    .tx_pad(tx), .eclk(eclk_right), .sclk(clk_right), .tx_rst(rst_tx), .schedule_rst(rst_schedule),
    .m_slot_start, .m_slot_event, .m_slot_phase, .m_slot_tag,
    .clk_core, .rst_core,
    .tx_record_valid, .tx_record_tag, .tx_event_word, .tx_lane_flags, .tx_seeds, .flushed_toggle);

  // register port
  logic [3:0][3:0]  request_tag, ack_tag;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_data;
  logic [3:0][31:0] ack_data;
  logic [3:0]       remote_ready, remote_beat;
  logic             spy_freeze;
  logic [2:0]       machine_beat;

  always_ff @(posedge clk_machine or posedge rst_start)
    if (rst_start) machine_beat <= '0;
    else           machine_beat <= machine_beat + 3'd1;

  reg_port #(.VARIANT(VARIANT)) register_port (
    .clk(clk_control), .rst(rst_control),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .request_tag, .request_write, .request_address, .request_data,
    .ack_tag, .ack_data, .remote_ready, .remote_beat,
    .machine_lock, .osc_lock, .machine_beat(machine_beat[2]),
    .domain_reset({rst_sram, rst_tx, rst_rx_right, rst_rx_left, rst_core, rst_machine}),
    .soft_reset(reset_request), .spy_freeze);

  // core registers
  logic [23:0] aligned_sync [2];
  logic [9:0]  count_increment [12];
  logic        drift_write;
  logic [13:0] drift_address;
  logic [4:0]  drift_data;

  always_ff @(posedge clk_core) begin
    aligned_sync[0] <= rx_aligned;
    aligned_sync[1] <= aligned_sync[0];
  end

  core_counts core_counting (
    .clk(clk_core), .count_report, .tx_record_valid, .tx_event_word, .flushed_toggle,
    .increment(count_increment));

  core_regs #(.VARIANT(VARIANT)) core_registers (
    .clk(clk_core), .rst(rst_core),
    .request_tag(request_tag[reg_pkg::CHAN_CORE]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[reg_pkg::CHAN_CORE]), .ack_data(ack_data[reg_pkg::CHAN_CORE]),
    .ready(remote_ready[reg_pkg::CHAN_CORE]), .beat(remote_beat[reg_pkg::CHAN_CORE]),
    .aligned(aligned_sync[1]), .board, .count_increment, .lane_enable(lane_enable_register),
    .drift_write, .drift_address, .drift_data);

  always_ff @(posedge clk_core) table_write <= '{write: drift_write, layer: drift_address[13:11], entry: drift_address[10:0], data: drift_data};

  // link RX registers, one block per bank
  logic [11:0] crc_error [2], code_error [2], event_mismatch [2], missing_frame [2], realignment [2];

  lane_counts left_counting (
    .clk_core, .status_valid(rx_status_valid[0]), .status(left_status),
    .clk_link(clk_rx_left), .rst_link(rst_rx_left), .aligned(rx_aligned[11:0]),
    .crc_error(crc_error[0]), .code_error(code_error[0]), .event_mismatch(event_mismatch[0]),
    .missing_frame(missing_frame[0]), .realignment(realignment[0]));

  lane_counts right_counting (
    .clk_core, .status_valid(rx_status_valid[1]), .status(right_status),
    .clk_link(clk_right), .rst_link(rst_rx_right), .aligned(rx_aligned[23:12]),
    .crc_error(crc_error[1]), .code_error(code_error[1]), .event_mismatch(event_mismatch[1]),
    .missing_frame(missing_frame[1]), .realignment(realignment[1]));

  rx_regs #(.FIRST_LANE(0)) left_registers (
    .clk(clk_rx_left), .rst(rst_rx_left),
    .request_tag(request_tag[reg_pkg::CHAN_RX_LEFT]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[reg_pkg::CHAN_RX_LEFT]), .ack_data(ack_data[reg_pkg::CHAN_RX_LEFT]),
    .ready(remote_ready[reg_pkg::CHAN_RX_LEFT]), .beat(remote_beat[reg_pkg::CHAN_RX_LEFT]),
    .crc_error(crc_error[0]), .code_error(code_error[0]), .event_mismatch(event_mismatch[0]),
    .missing_frame(missing_frame[0]), .realignment(realignment[0]));

  rx_regs #(.FIRST_LANE(12)) right_registers (
    .clk(clk_right), .rst(rst_rx_right),
    .request_tag(request_tag[reg_pkg::CHAN_RX_RIGHT]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[reg_pkg::CHAN_RX_RIGHT]), .ack_data(ack_data[reg_pkg::CHAN_RX_RIGHT]),
    .ready(remote_ready[reg_pkg::CHAN_RX_RIGHT]), .beat(remote_beat[reg_pkg::CHAN_RX_RIGHT]),
    .crc_error(crc_error[1]), .code_error(code_error[1]), .event_mismatch(event_mismatch[1]),
    .missing_frame(missing_frame[1]), .realignment(realignment[1]));

  // SRAM domain: registers, spy copier and SRAM controller
  logic [3:0]   accept_delay;
  logic         spy_accept, accept_cut;
  prebuffer_slot_t accept_buffer_slot;
  logic [7:0]   accept_event_slot, sram_slot_count;
  logic [8:0]   row_address;
  logic [287:0] row_data;
  logic         copy_valid, copy_ready;
  logic [19:0]  copy_address, read_address, read_word_address;
  logic [35:0]  copy_data, read_word;
  logic         read_word_valid;
  logic [11:0]  spy_pointer;
  logic [31:0]  spy_wraps;
  logic         refused_accept, copy_mismatch;
  logic [35:0]  sram_dq_out;
  logic         sram_dq_drive;

  spy_accept accept_front (
    .clk_machine, .rst_machine, .accept_in, .m_slot_tag(m_slot_tag[3:0]), .m_slot_buffer,
    .clk_sram, .rst_sram, .accept_delay,
    .accept(spy_accept), .accept_buffer_slot, .accept_cut, .accept_event_slot, .slot_count(sram_slot_count));

  // spy pre-buffer and its writer in the core domain
  logic [7:0]  spy_write_enable;
  logic [8:0]  spy_write_row [8];
  logic [35:0] spy_write_word [8];

  spy_writer spy_record_writer (
    .clk(clk_core), .rst(rst_core),
    .rx_read_start, .rx_read_buffer, .rx_hit_valid, .rx_hit_word,
    .tx_record_valid, .tx_record_buffer, .tx_event_word, .tx_lane_flags, .tx_seeds,
    .write_enable(spy_write_enable), .write_row(spy_write_row), .write_word(spy_write_word));

  spy_prebuffer spy_buffer (
    .clk_core, .write_enable(spy_write_enable), .write_row(spy_write_row), .write_word(spy_write_word),
    .clk_sram, .row_address, .row_data);

  sram_regs sram_registers (
    .clk(clk_sram), .rst(rst_sram),
    .request_tag(request_tag[reg_pkg::CHAN_SRAM]), .request_write, .request_address, .request_data,
    .ack_tag(ack_tag[reg_pkg::CHAN_SRAM]), .ack_data(ack_data[reg_pkg::CHAN_SRAM]),
    .ready(remote_ready[reg_pkg::CHAN_SRAM]), .beat(remote_beat[reg_pkg::CHAN_SRAM]),
    .accept_delay, .spy_pointer, .spy_wraps, .refused_accept, .copy_mismatch,
    .read_address, .read_word, .read_word_address, .read_word_valid);

  spy_copier copier (
    .clk(clk_sram), .rst(rst_sram),
    .accept(spy_accept), .accept_buffer_slot, .accept_cut, .accept_event_slot, .slot_count(sram_slot_count),
    .freeze(spy_freeze), .row_address, .row_data,
    .write_valid(copy_valid), .write_ready(copy_ready), .write_address(copy_address), .write_data(copy_data),
    .spy_pointer, .spy_wraps, .refused_accept, .copy_mismatch);

  sram_ctrl sram_controller (
    .clk(clk_sram), .rst(rst_sram),
    .write_valid(copy_valid), .write_ready(copy_ready), .write_address(copy_address), .write_data(copy_data),
    .read_address, .read_word, .read_word_address, .read_word_valid,
    .sram_addr, .sram_dq_out, .sram_dq_drive, .sram_dq_in(sram_dq),
    .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n);

  // The SRAM clock leaves inverted through an output DDR register, so its
  // rising edge reaches the SRAM half a cycle after the controller's pins
  // change, with the same output delay. The controller's read capture cycle
  // depends on this phase.
  ODDRX1F sram_clock_forward (.SCLK(clk_sram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

  assign sram_dq = sram_dq_drive ? sram_dq_out : 'z;

  // LEDs: PLL lock, lanes aligned, seeding, link clock start not finished
  logic [22:0] seeding_hold;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)             seeding_hold <= '0;
    else if (tx_record_valid) seeding_hold <= '1;
    else if (seeding_hold != '0) seeding_hold <= seeding_hold - 23'd1;

  assign led[0] = machine_lock && osc_lock;
  assign led[1] = &rx_aligned;
  assign led[2] = seeding_hold != '0;
  assign led[3] = machine_lock && !(left_ready && right_ready);

endmodule

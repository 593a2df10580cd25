// SRAM domain placed alone: register block, spy copier and SRAM controller
module sram_domain_ooc (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  request_tag,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic [3:0]  ack_tag,
  output logic [31:0] ack_data,
  output logic        ready,
  output logic        beat,
  output logic [3:0]  accept_delay,
  input  logic         accept,
  input  logic [3:0]   accept_buffer_slot,
  input  logic         accept_cut,
  input  logic [7:0]   accept_event_slot,
  input  logic [7:0]   slot_count,
  input  logic         freeze,
  output logic [8:0]   row_address,
  input  logic [287:0] row_data,
  output logic [19:0] sram_addr,
  output logic [35:0] sram_dq_out,
  output logic        sram_dq_drive,
  input  logic [35:0] sram_dq_in,
  output logic [3:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_n
);

  logic [19:0] read_address, read_word_address, write_address;
  logic [35:0] read_word, write_data;
  logic        read_word_valid, write_valid, write_ready;
  logic [11:0] spy_pointer;
  logic [31:0] spy_wraps;
  logic        refused_accept, copy_mismatch;

  spy_copier copier (
    .clk, .rst, .accept, .accept_buffer_slot, .accept_cut, .accept_event_slot, .slot_count, .freeze,
    .row_address, .row_data, .write_valid, .write_ready, .write_address, .write_data,
    .spy_pointer, .spy_wraps, .refused_accept, .copy_mismatch);

  sram_regs registers (
    .clk, .rst, .request_tag, .request_write, .request_address, .request_data,
    .ack_tag, .ack_data, .ready, .beat, .accept_delay, .spy_pointer, .spy_wraps,
    .refused_accept, .copy_mismatch, .read_address, .read_word, .read_word_address, .read_word_valid);

  sram_ctrl controller (
    .clk, .rst, .write_valid, .write_ready, .write_address, .write_data,
    .read_address, .read_word, .read_word_address, .read_word_valid,
    .sram_addr, .sram_dq_out, .sram_dq_drive, .sram_dq_in,
    .sram_bw_n, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_adv_n);

endmodule

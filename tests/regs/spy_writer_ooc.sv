// Spy writer and pre-buffer placed alone
module spy_writer_ooc import seeder_pkg::*; (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         rx_read_start,
  input  prebuffer_slot_t rx_read_buffer,
  input  logic [23:0]  rx_hit_valid,
  input  hit_word_t    rx_hit_word [24],
  input  logic         tx_record_valid,
  input  prebuffer_slot_t tx_record_buffer,
  input  event_word_t  tx_event_word,
  input  logic [23:0]  tx_lane_flags,
  input  seed_word_t   tx_seeds [32],

  input  logic         clk_sram,
  input  logic [8:0]   row_address,
  output logic [287:0] row_data
);

  logic [7:0]  write_enable;
  logic [8:0]  write_row [8];
  logic [35:0] write_word [8];

  spy_writer writer (
    .clk(clk_core), .rst(rst_core), .rx_read_start, .rx_read_buffer, .rx_hit_valid, .rx_hit_word,
    .tx_record_valid, .tx_record_buffer, .tx_event_word, .tx_lane_flags, .tx_seeds,
    .write_enable, .write_row, .write_word);

  spy_prebuffer prebuffer (
    .clk_core, .write_enable, .write_row, .write_word, .clk_sram, .row_address, .row_data);

endmodule

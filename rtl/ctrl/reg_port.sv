// Register port in the control domain: SPI slave and control registers
module reg_port
  import reg_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic [REMOTES-1:0][3:0]  request_tag,
  output logic                     request_write,
  output logic [15:0]              request_address,
  output logic [31:0]              request_data,
  input  logic [REMOTES-1:0][3:0]  ack_tag,
  input  logic [REMOTES-1:0][31:0] ack_data,
  input  logic [REMOTES-1:0]       remote_ready,
  input  logic [REMOTES-1:0]       remote_beat,

  input  logic        machine_lock,
  input  logic        osc_lock,
  input  logic        machine_beat,
  input  logic [5:0]  domain_reset,

  output logic [5:0]  soft_reset,
  output logic        spy_freeze
);

  logic        access_start, access_write, access_abandon, access_busy;
  logic [15:0] access_address;
  logic [31:0] access_data, access_read_data;
  logic [7:0]  access_status;

  spi_port spi (
    .clk, .rst, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .access_start, .access_write, .access_address, .access_data, .access_abandon,
    .access_busy, .access_status, .access_read_data);

  control_regs #(.VARIANT(VARIANT)) registers (
    .clk, .rst,
    .access_start, .access_write, .access_address, .access_data, .access_abandon,
    .access_busy, .access_status, .access_read_data,
    .request_tag, .request_write, .request_address, .request_data,
    .ack_tag, .ack_data, .remote_ready, .remote_beat,
    .machine_lock, .osc_lock, .machine_beat, .domain_reset,
    .soft_reset, .spy_freeze);

endmodule

// SPI slave of the register port (mode 0, 72-bit transactions), oversampled
// on the control clock. The pins pass through two-flop synchronisers and the
// shift register moves on the detected rising edge of sck. miso changes right
// after a detected rising edge rather than on the falling edge, because the
// falling edge is seen too late at a 10 MHz sck. A read starts its access once
// the address is in, a write once its data is in. The read data is taken when
// its first bit is driven and the status when its last bit is driven, and an
// access still waiting at that point is abandoned and reported as timed out.
// In reset miso is low, so a transfer reads status 0x00, which is no code,
// and a frame already running when the reset ends is ignored up to its end.
module spi_port
  import reg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  output logic        access_abandon,
  input  logic        access_busy,
  input  logic [7:0]  access_status,
  input  logic [31:0] access_read_data
);

  // pin synchronisers
  logic [2:0] sck_sync;
  logic [1:0] cs_n_sync, mosi_sync;

  always_ff @(posedge clk) begin
    sck_sync  <= {sck_sync[1:0], spi_sck};
    cs_n_sync <= {cs_n_sync[0], spi_cs_n};
    mosi_sync <= {mosi_sync[0], spi_mosi};
  end

  logic selected, sck_rise, framed;

  assign selected = !cs_n_sync[1];
  assign sck_rise = sck_sync[1] && !sck_sync[2];

  // frame
  logic [6:0]  bits;
  logic [62:0] shift;
  logic [63:0] received;
  logic [6:0]  bits_next;
  logic [6:0]  position;
  logic [7:0]  command;
  logic        is_read, is_write;
  logic [31:0] read_out;

  assign received  = {shift, mosi_sync[1]};
  assign bits_next = bits + 7'd1;
  assign position  = 7'd71 - bits_next;
  assign is_read   = command == COMMAND_READ;
  assign is_write  = command == COMMAND_WRITE;

  logic        read_deadline, write_deadline;
  logic [7:0]  status_now;

  assign read_deadline  = sck_rise && selected && bits_next == 7'd32 && is_read;
  assign write_deadline = sck_rise && selected && bits_next == 7'd71 && is_write;
  assign access_abandon = access_busy && (!selected || read_deadline || write_deadline);

  // An unknown command starts no access and is answered as an unknown register.
  always_comb
    if (!is_read && !is_write) status_now = STATUS_NO_REGISTER;
    else if (access_busy)      status_now = STATUS_TIMEOUT;
    else                       status_now = access_status;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      framed         <= 1'b0;
      bits           <= '0;
      shift          <= '0;
      command        <= '0;
      read_out       <= '0;
      spi_miso       <= 1'b0;
      access_start   <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      access_start <= 1'b0;

      if (!selected) begin
        framed   <= 1'b1;
        bits     <= '0;
        command  <= '0;
        spi_miso <= 1'b0;
      end else if (framed && sck_rise && bits != 7'd72) begin
        bits  <= bits_next;
        shift <= received[62:0];

        if (bits_next == 7'd8) command <= received[7:0];

        // access start
        if (bits_next == 7'd24 && received[23:16] == COMMAND_READ) begin
          access_start   <= 1'b1;
          access_write   <= 1'b0;
          access_address <= received[15:0];
        end
        if (bits_next == 7'd64 && received[63:56] == COMMAND_WRITE) begin
          access_start   <= 1'b1;
          access_write   <= 1'b1;
          access_address <= received[55:40];
          access_data    <= received[31:0];
        end

        // read data is fixed when its first bit goes out
        if (read_deadline) read_out <= access_busy ? '0 : access_read_data;

        // next output bit
        if (position >= 7'd8 && position <= 7'd39 && is_read)
          spi_miso <= (bits_next == 7'd32) ? (!access_busy && access_read_data[31]) : read_out[5'(position - 7'd8)];
        else if (position <= 7'd7)
          spi_miso <= status_now[position[2:0]];
        else
          spi_miso <= 1'b0;
      end
    end

endmodule

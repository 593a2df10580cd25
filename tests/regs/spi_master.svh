// SPI master of the register benches, mode 0, 72-bit frames
real spi_half = 50.0;

// A frame cut short after the given number of bits leaves spi_cs_n low.
task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output logic [7:0] status, input int bits = 72);
  logic [71:0] frame_out, frame_in;
  frame_out = {command, address, 8'h00, data, 8'h00};
  frame_in = 'x;
  spi_cs_n = 1'b0;
  for (int b = 71; b >= 72 - bits; b--) begin
    spi_mosi = frame_out[b];
    #(spi_half);
    frame_in[b] = spi_miso;
    spi_sck = 1'b1;
    #(spi_half);
    spi_sck = 1'b0;
  end
  if (bits == 72) begin
    #(spi_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(200.0);
  end
  read_data = frame_in[39:8];
  status = frame_in[7:0];
endtask

# Bad pin plan: duplicate. The pin check must report: already used

# Machine clock, sync and accept (bank 7, 2.5 V)
# mclk sits on the ULC_GPLL0 input pair so that it reaches PLL 1 without general routing.
LOCATE COMP "mclk" SITE "C2";
IOBUF PORT "mclk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sync_in" SITE "K4";
IOBUF PORT "sync_in" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "accept_in" SITE "N6";
IOBUF PORT "accept_in" IO_TYPE=LVDS DIFFRESISTOR=100;

# Input lanes 0 to 11 (bank 7, 2.5 V)
LOCATE COMP "rx[0]" SITE "C4";
IOBUF PORT "rx[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[1]" SITE "C4";
IOBUF PORT "rx[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[2]" SITE "B1";
IOBUF PORT "rx[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[3]" SITE "D2";
IOBUF PORT "rx[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[4]" SITE "E3";
IOBUF PORT "rx[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[5]" SITE "F2";
IOBUF PORT "rx[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[6]" SITE "E4";
IOBUF PORT "rx[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[7]" SITE "F5";
IOBUF PORT "rx[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[8]" SITE "J6";
IOBUF PORT "rx[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[9]" SITE "H4";
IOBUF PORT "rx[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[10]" SITE "K5";
IOBUF PORT "rx[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[11]" SITE "M6";
IOBUF PORT "rx[11]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Input lanes 12 to 23 (bank 2, 2.5 V)
LOCATE COMP "rx[12]" SITE "C23";
IOBUF PORT "rx[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[13]" SITE "D23";
IOBUF PORT "rx[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[14]" SITE "B26";
IOBUF PORT "rx[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[15]" SITE "D25";
IOBUF PORT "rx[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[16]" SITE "E24";
IOBUF PORT "rx[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[17]" SITE "F25";
IOBUF PORT "rx[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[18]" SITE "E23";
IOBUF PORT "rx[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[19]" SITE "F22";
IOBUF PORT "rx[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[20]" SITE "J21";
IOBUF PORT "rx[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[21]" SITE "H23";
IOBUF PORT "rx[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[22]" SITE "K22";
IOBUF PORT "rx[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx[23]" SITE "M21";
IOBUF PORT "rx[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Output lanes (bank 3, 2.5 V)
# True LVDS drivers exist only on A/B pairs of the left and right banks.
LOCATE COMP "tx[0]" SITE "H24";
IOBUF PORT "tx[0]" IO_TYPE=LVDS;
LOCATE COMP "tx[1]" SITE "K25";
IOBUF PORT "tx[1]" IO_TYPE=LVDS;
LOCATE COMP "tx[2]" SITE "L25";
IOBUF PORT "tx[2]" IO_TYPE=LVDS;
LOCATE COMP "tx[3]" SITE "P23";
IOBUF PORT "tx[3]" IO_TYPE=LVDS;
LOCATE COMP "tx[4]" SITE "R23";
IOBUF PORT "tx[4]" IO_TYPE=LVDS;
LOCATE COMP "tx[5]" SITE "V23";
IOBUF PORT "tx[5]" IO_TYPE=LVDS;
LOCATE COMP "tx[6]" SITE "W23";
IOBUF PORT "tx[6]" IO_TYPE=LVDS;
LOCATE COMP "tx[7]" SITE "T24";
IOBUF PORT "tx[7]" IO_TYPE=LVDS;

# Local oscillator (bank 6, 2.5 V)
LOCATE COMP "osc_clk" SITE "W2";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS25;

# SRAM data, byte writes and clock (bank 6, 2.5 V)
LOCATE COMP "sram_dq[0]" SITE "H3";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[1]" SITE "J3";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[2]" SITE "H2";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[3]" SITE "H1";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[4]" SITE "K2";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[5]" SITE "J1";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[6]" SITE "K3";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[7]" SITE "L3";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[8]" SITE "L2";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[9]" SITE "M1";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[10]" SITE "K1";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[11]" SITE "L1";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[12]" SITE "N1";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[13]" SITE "N3";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[14]" SITE "M3";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[15]" SITE "P4";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[16]" SITE "P5";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[17]" SITE "P6";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[18]" SITE "N4";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[19]" SITE "R4";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[20]" SITE "T5";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[21]" SITE "R6";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[22]" SITE "T4";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[23]" SITE "V4";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[24]" SITE "U5";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[25]" SITE "U6";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[26]" SITE "U4";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[27]" SITE "W4";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[28]" SITE "V6";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[29]" SITE "W5";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[30]" SITE "W6";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[31]" SITE "T3";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[32]" SITE "U3";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[33]" SITE "R3";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[34]" SITE "P3";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_dq[35]" SITE "P2";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[0]" SITE "P1";
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[1]" SITE "T2";
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[2]" SITE "R1";
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_bw_n[3]" SITE "V1";
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_clk" SITE "U2";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SRAM address 0 to 13 (bank 4, 2.5 V)
LOCATE COMP "sram_addr[0]" SITE "AA22";
IOBUF PORT "sram_addr[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[1]" SITE "AA23";
IOBUF PORT "sram_addr[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[2]" SITE "AB24";
IOBUF PORT "sram_addr[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[3]" SITE "AA24";
IOBUF PORT "sram_addr[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[4]" SITE "AB25";
IOBUF PORT "sram_addr[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[5]" SITE "AA25";
IOBUF PORT "sram_addr[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[6]" SITE "AE25";
IOBUF PORT "sram_addr[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[7]" SITE "AD25";
IOBUF PORT "sram_addr[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[8]" SITE "AF25";
IOBUF PORT "sram_addr[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[9]" SITE "AE26";
IOBUF PORT "sram_addr[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[10]" SITE "AD26";
IOBUF PORT "sram_addr[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[11]" SITE "AC26";
IOBUF PORT "sram_addr[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[12]" SITE "AB26";
IOBUF PORT "sram_addr[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[13]" SITE "AA26";
IOBUF PORT "sram_addr[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SRAM address 14 to 19 and control (bank 3, 2.5 V)
LOCATE COMP "sram_addr[14]" SITE "P25";
IOBUF PORT "sram_addr[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[15]" SITE "P26";
IOBUF PORT "sram_addr[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[16]" SITE "T25";
IOBUF PORT "sram_addr[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[17]" SITE "R26";
IOBUF PORT "sram_addr[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[18]" SITE "V26";
IOBUF PORT "sram_addr[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_addr[19]" SITE "U25";
IOBUF PORT "sram_addr[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_ce_n" SITE "U26";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_we_n" SITE "T26";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_oe_n" SITE "V24";
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_adv_n" SITE "W26";
IOBUF PORT "sram_adv_n" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SPI, slot address and reset (bank 0, 3.3 V)
LOCATE COMP "spi_sck" SITE "B4";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "A4";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "D5";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "C5";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "slot_addr[0]" SITE "E6";
IOBUF PORT "slot_addr[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "slot_addr[1]" SITE "D6";
IOBUF PORT "slot_addr[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "slot_addr[2]" SITE "C6";
IOBUF PORT "slot_addr[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "B6";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# LEDs (bank 1, 3.3 V)
LOCATE COMP "led[0]" SITE "B13";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[1]" SITE "B14";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[2]" SITE "A14";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "led[3]" SITE "A15";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=8;

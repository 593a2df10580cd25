Pin and bank plan
=================

The board carries one LFE5U-85F-7 in the CABGA554 package. The 24 input
lanes arrive as LVDS pairs on the left and right edges, the 8 output lanes
leave on the right, and the SRAM sits below the FPGA. We therefore put every
LVDS signal in the four side banks at 2.5 V, the SRAM in the lower banks at
2.5 V, and the slow 3.3 V signals (SPI, slot address, reset and LEDs) in the
two top banks. Bank 8 is left to configuration.

Banks
-----

=====  ============  =====  =============================================  ====  =========
Bank   Side          VCCIO  Use                                            Used  Available
=====  ============  =====  =============================================  ====  =========
7      left upper    2.5 V  input lanes 0 to 11, machine clock, sync,      30    32
                            accept
2      right upper   2.5 V  input lanes 12 to 23                           24    32
3      right lower   2.5 V  output lanes 0 to 7, SRAM address 14 to 19,    26    48
                            SRAM control
6      left lower    2.5 V  local oscillator, SRAM data, byte writes and   42    48
                            clock
4      bottom right  2.5 V  SRAM address 0 to 13                           14    14
0      top left      3.3 V  SPI, slot address, reset                       8     32
1      top right     3.3 V  LEDs                                           4     40
8      bottom left   3.3 V  configuration only                             0     13
=====  ============  =====  =============================================  ====  =========

The counts are package pins. An LVDS port takes both pins of its pair, so
bank 7 uses 30 pins for its 15 pairs and keeps the pair H5/H6 spare, which
also holds the bank's VREF pin.

LVDS pairs
----------

Every ECP5 PIO pair has a true pin (A or C) and a complement pin (B or D).
An LVDS port is placed on the true pin only, and nextpnr-ecp5 takes the
complement pin with it. Differential receivers exist on the A/B and the C/D
pairs of the side banks, so the input lanes use both kinds. True LVDS
drivers exist only on the A/B pairs of the side banks, so the output lanes
sit on eight A/B pairs of bank 3. The input pairs are terminated on chip
with 100 ohm (``DIFFRESISTOR=100``).

Bank 7 has 16 pairs and needs 15: the machine clock, sync, accept and
12 lanes. Bank 2 holds the other 12 lanes and keeps three pairs spare,
including the URC_GPLL0 input pair. On both sides the lanes follow the
rows of the bank from the top, A/B before C/D, and skip the PLL input pair
at row 11 and the VREF pair at row 35.

Clock pins and edge clocks
--------------------------

The machine clock ``mclk`` is on the ULC_GPLL0 input pair (C2/C1), the
dedicated input of the upper-left PLL, which makes all machine-derived
clocks. The local oscillator (25 MHz, LVCMOS25, *assumed*) is on W2, the
LLC_GPLL0 true input, which feeds the lower-left PLL for the SRAM and
control clocks.

The upper-left PLL reaches the edge clocks of the left banks directly. The
right-hand banks are reached only through the edge clock bridge, which
drives one edge clock into both bank 2 and bank 3. The right receivers and
the transmitters therefore share one 240 MHz edge clock and one divider,
while the left receivers have their own. The I/O skeleton run record gives
the placement failures that led to this.

SRAM
----

The SRAM is a 1M x 36 synchronous pipelined part with 2.5 V I/O
(*assumed*). Its 65 signals are spread over the three lower banks: the data
bus, byte writes and forwarded clock in bank 6, the low address bits in
bank 4, and the high address bits with the control strobes in bank 3. The
outputs use ``SLEWRATE=FAST``.

Pin table
---------

The pair column names the complement pin that an LVDS port takes. The
function column gives the pin's dedicated function from the device database
where it has one.

=============  ======  ======  ======  ========  ======  =============
Port           Pin     Bank    Pair    Standard  VCCIO   Function
=============  ======  ======  ======  ========  ======  =============
mclk           C2      7       C1      LVDS      2.5     ULC_GPLL0T_IN
sync_in        K4      7       L4      LVDS      2.5     PCLKT7_1
accept_in      N6      7       N5      LVDS      2.5     PCLKT7_0
rx[0]          C4      7       C3      LVDS      2.5
rx[1]          D4      7       D3      LVDS      2.5
rx[2]          B1      7       B3      LVDS      2.5
rx[3]          D2      7       E1      LVDS      2.5
rx[4]          E3      7       D1      LVDS      2.5
rx[5]          F2      7       F1      LVDS      2.5
rx[6]          E4      7       F3      LVDS      2.5
rx[7]          F5      7       F4      LVDS      2.5
rx[8]          J6      7       K6      LVDS      2.5
rx[9]          H4      7       L5      LVDS      2.5
rx[10]         K5      7       J4      LVDS      2.5     GR_PCLK7_1
rx[11]         M6      7       M4      LVDS      2.5     GR_PCLK7_0
rx[12]         C23     2       C24     LVDS      2.5
rx[13]         D23     2       D24     LVDS      2.5
rx[14]         B26     2       B24     LVDS      2.5
rx[15]         D25     2       E26     LVDS      2.5
rx[16]         E24     2       D26     LVDS      2.5
rx[17]         F25     2       F26     LVDS      2.5
rx[18]         E23     2       F24     LVDS      2.5
rx[19]         F22     2       F23     LVDS      2.5
rx[20]         J21     2       K21     LVDS      2.5
rx[21]         H23     2       L22     LVDS      2.5
rx[22]         K22     2       J23     LVDS      2.5     GR_PCLK2_1
rx[23]         M21     2       M23     LVDS      2.5     GR_PCLK2_0
tx[0]          H24     3       J24     LVDS      2.5     PCLKT3_1
tx[1]          K25     3       J26     LVDS      2.5     GR_PCLK3_0
tx[2]          L25     3       M26     LVDS      2.5
tx[3]          P23     3       P22     LVDS      2.5
tx[4]          R23     3       T22     LVDS      2.5
tx[5]          V23     3       U22     LVDS      2.5
tx[6]          W23     3       V21     LVDS      2.5
tx[7]          T24     3       U24     LVDS      2.5
osc_clk        W2      6               LVCMOS25  2.5     LLC_GPLL0T_IN
sram_dq[0]     H3      6               LVCMOS25  2.5     PCLKT6_1
sram_dq[1]     J3      6               LVCMOS25  2.5     PCLKC6_1
sram_dq[2]     H2      6               LVCMOS25  2.5     PCLKT6_0
sram_dq[3]     H1      6               LVCMOS25  2.5     PCLKC6_0
sram_dq[4]     K2      6               LVCMOS25  2.5     GR_PCLK6_0
sram_dq[5]     J1      6               LVCMOS25  2.5
sram_dq[6]     K3      6               LVCMOS25  2.5     GR_PCLK6_1
sram_dq[7]     L3      6               LVCMOS25  2.5
sram_dq[8]     L2      6               LVCMOS25  2.5
sram_dq[9]     M1      6               LVCMOS25  2.5
sram_dq[10]    K1      6               LVCMOS25  2.5
sram_dq[11]    L1      6               LVCMOS25  2.5
sram_dq[12]    N1      6               LVCMOS25  2.5
sram_dq[13]    N3      6               LVCMOS25  2.5
sram_dq[14]    M3      6               LVCMOS25  2.5
sram_dq[15]    P4      6               LVCMOS25  2.5
sram_dq[16]    P5      6               LVCMOS25  2.5
sram_dq[17]    P6      6               LVCMOS25  2.5
sram_dq[18]    N4      6               LVCMOS25  2.5
sram_dq[19]    R4      6               LVCMOS25  2.5
sram_dq[20]    T5      6               LVCMOS25  2.5
sram_dq[21]    R6      6               LVCMOS25  2.5
sram_dq[22]    T4      6               LVCMOS25  2.5
sram_dq[23]    V4      6               LVCMOS25  2.5
sram_dq[24]    U5      6               LVCMOS25  2.5
sram_dq[25]    U6      6               LVCMOS25  2.5
sram_dq[26]    U4      6               LVCMOS25  2.5
sram_dq[27]    W4      6               LVCMOS25  2.5
sram_dq[28]    V6      6               LVCMOS25  2.5
sram_dq[29]    W5      6               LVCMOS25  2.5
sram_dq[30]    W6      6               LVCMOS25  2.5
sram_dq[31]    T3      6               LVCMOS25  2.5
sram_dq[32]    U3      6               LVCMOS25  2.5
sram_dq[33]    R3      6               LVCMOS25  2.5
sram_dq[34]    P3      6               LVCMOS25  2.5
sram_dq[35]    P2      6               LVCMOS25  2.5
sram_bw_n[0]   P1      6               LVCMOS25  2.5
sram_bw_n[1]   T2      6               LVCMOS25  2.5
sram_bw_n[2]   R1      6               LVCMOS25  2.5
sram_bw_n[3]   V1      6               LVCMOS25  2.5
sram_clk       U2      6               LVCMOS25  2.5
sram_addr[0]   AA22    4               LVCMOS25  2.5
sram_addr[1]   AA23    4               LVCMOS25  2.5
sram_addr[2]   AB24    4               LVCMOS25  2.5
sram_addr[3]   AA24    4               LVCMOS25  2.5
sram_addr[4]   AB25    4               LVCMOS25  2.5
sram_addr[5]   AA25    4               LVCMOS25  2.5
sram_addr[6]   AE25    4               LVCMOS25  2.5
sram_addr[7]   AD25    4               LVCMOS25  2.5
sram_addr[8]   AF25    4               LVCMOS25  2.5
sram_addr[9]   AE26    4               LVCMOS25  2.5
sram_addr[10]  AD26    4               LVCMOS25  2.5
sram_addr[11]  AC26    4               LVCMOS25  2.5
sram_addr[12]  AB26    4               LVCMOS25  2.5
sram_addr[13]  AA26    4               LVCMOS25  2.5
sram_addr[14]  P25     3               LVCMOS25  2.5
sram_addr[15]  P26     3               LVCMOS25  2.5
sram_addr[16]  T25     3               LVCMOS25  2.5
sram_addr[17]  R26     3               LVCMOS25  2.5
sram_addr[18]  V26     3               LVCMOS25  2.5
sram_addr[19]  U25     3               LVCMOS25  2.5
sram_ce_n      U26     3               LVCMOS25  2.5
sram_we_n      T26     3               LVCMOS25  2.5
sram_oe_n      V24     3               LVCMOS25  2.5
sram_adv_n     W26     3               LVCMOS25  2.5
spi_sck        B4      0               LVCMOS33  3.3
spi_cs_n       A4      0               LVCMOS33  3.3
spi_mosi       D5      0               LVCMOS33  3.3
spi_miso       C5      0               LVCMOS33  3.3
slot_addr[0]   E6      0               LVCMOS33  3.3
slot_addr[1]   D6      0               LVCMOS33  3.3
slot_addr[2]   C6      0               LVCMOS33  3.3
reset_n        B6      0               LVCMOS33  3.3
led[0]         B13     1               LVCMOS33  3.3
led[1]         B14     1               LVCMOS33  3.3
led[2]         A14     1               LVCMOS33  3.3
led[3]         A15     1               LVCMOS33  3.3
=============  ======  ======  ======  ========  ======  =============

Pin check
---------

``scripts/check_pins.py`` reads the LPF files, the port list of
``seeder_top`` and the Trellis database (``iodb.json``) and fails on any of
the following:

* a port bit without exactly one pin and one I/O type, or a constraint for a
  name that is not a port bit,
* a pin that the CABGA554 package does not bond,
* a pin outside its planned bank or an I/O type other than the planned one,
* a bank whose I/O types need different VCCIO, or a VCCIO other than the
  bank's planned one,
* an LVDS port off the true pin of a pair or outside the side banks, or an
  LVDS output off an A/B pair,
* a pin used twice, counting the complement pin of every LVDS port,
* a machine clock off the ULC_GPLL0 true input, or an oscillator pin that
  is not clock capable,
* any line of the LPF it cannot parse.

With ``--doc`` it also compares the pin table above with the LPF, row by
row. ``make pins-check`` runs it on the committed plan and on the bad plans
in ``tests/cases/pins_bad_*.lpf``, each of which must fail with the error
named on its first line.

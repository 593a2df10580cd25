Register port
=============

The crate controller reaches the board's registers through an SPI slave in
the control domain (50 MHz) and a request-acknowledge bridge to register
blocks in the core, link RX (one per bank) and SRAM domains. This record
covers what was built, how it was tested, and its size and speed placed
alone. The spy copier, the accept queue and the SRAM controller are not
built, and the port is not yet connected in the top level.

Design
------

The SPI slave oversamples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` through
two-flop synchronisers and shifts on the detected rising edge. It drives
``spi_miso`` right after a detected rising edge instead of on the falling
edge, because at 10 MHz the falling edge is seen only 40 to 60 ns late, which
would leave the master no setup time. A read starts its access when the
address is in and a write when its data is in. The read data is taken when
its first bit goes out and the status when its last bit goes out, and an
access still waiting then is abandoned with status 0x01. The interface
document (section Register port) gives the resulting limits, 40 control
cycles for a read and 35 for a write at 10 MHz.

The control side decodes the whole register map, so an unknown register or
a write to a read-only register is answered at once with 0x03, and a domain
that is in reset or whose block shows no heartbeat for 12 cycles with 0x02.
For an access to another domain it loads a shared bus (write flag, address,
data) and steps that domain's 4-bit Gray tag on the same edge. The remote
end (``reg_remote``) sees the tag change through two flip-flops, captures the
bus and hands the access to its block, then returns the read data together
with the tag. The control side takes the data once its synchronised copy of
the tag matches, so an acknowledge with an older tag is ignored. The tags are
never reset, and a block in reset takes the current tag as served, so a
request that meets a reset is dropped rather than carried out later. The
crossings are listed in the specification, section "Clocks, crossings and
resets".

The counters of a block (12 in the core, 60 per rx bank, 2 in the SRAM
domain) sit in distributed RAM. Each counter gathers its increments in a
small pending count, and a two-stage scan folds one counter's pending count
into its RAM word per cycle: the first stage picks the counter and takes its
pending count, the second adds and writes back. An access replaces the scan
for one cycle, so a read sees the RAM word plus the pending count of the same
cycle, and a clear writes zero while the pending count restarts from that
cycle's increment. A counter cleared while it counts therefore reads 1. The
pending count is 2 bits in the rx banks, which the scan visits every 60 link
cycles while a lane reports each event at most once per frame (72 cycles),
and 14 bits in the core, visited every 12 cycles.

Tests
-----

``make regs-test`` builds ``tests/regs/tb_regs.sv`` with Verilator for both
variants and runs it. The testbench instantiates the register port, the core
block, both rx blocks and the SRAM block, each on its own clock (50, 80, 120,
120 and 100 MHz, with slightly different periods for the two rx banks) and
behind the board's reset synchroniser. The SPI master runs mode 0 at 10 MHz
and checks that ``spi_miso`` is stable from 10 ns before to 5 ns after every
rising edge. The expected values come from the interface document. It
checks:

* every register class: identifier, status bits (locks, machine clock
  present, domains in reset), soft reset requests, spy freeze, lane
  enables, aligned lanes, board number, the six tolerances, drift table
  address and data with one write pulse per write, the 12 core counters,
  all 120 rx counters, accept delay (including values above 12), spy pointer
  and wrap count, both SRAM counters and the SRAM read window with its
  two-read words and address wrap;
* unknown registers, writes to read-only registers and unknown commands,
  all 0x03 without effect;
* counters read while they count (every value is a multiple of the
  increment), a clear while counting, and in a separate counter unit a wrap
  past 2^32, a clear in the cycle of an increment (reads 1) and a plain clear;
* accesses to a domain in reset and to a domain whose clock is stopped,
  refused with 0x02 and without effect after the domain returns;
* time-outs: at 10 MHz the read deadline gives 0x01, and at 1 MHz an SRAM
  read released 50 control cycles after its start ends with 0x00 and one
  released after 68 or 200 cycles with 0x01, which brackets the 64-cycle
  time-out;
* a stale acknowledge: a timed-out SRAM read is released during the next
  access to the SRAM domain, which must still return its own register, at
  1 MHz and at 10 MHz;
* 60 writes whose core reset ends at times stepped by 4 ns around the access
  start; each must be either done (0x00 and the new lane enables) or refused
  (0x02 and the old ones), and both outcomes must occur, with at least one
  access starting in the first core cycle after the reset ends;
* a write whose domain stops and goes into reset after the request left,
  which must time out and must not be carried out after the reset;
* soft resets of every domain, one pulse per request, registers back to
  their defaults, and a second core request while the core is still in
  reset, which has no effect;
* a control reset (remote registers keep their values), transactions cut
  short by ``spi_cs_n``, and 10 MHz clocks with 40 and 60 ns high times.

At commit ``637f1fa`` both variants pass all 682 checks. The log gives 48
writes done and 12 refused in the reset scan, 3 of them starting in the first
core cycle after the reset, and acknowledges from the core and rx blocks 4 to
6 control cycles after the access start. ``make regs-test`` then plants four
faults in a copy of the sources and requires the testbench to fail on each:

==============  =============================================  ==========
Fault           Change                                         Mismatches
==============  =============================================  ==========
refused_code    status 0x02 sent as 0x01                       22
stale_tag       acknowledge taken on any tag change            40
late_request    a block in reset keeps its last served tag     2
stray_clear     a clear applied without an access              28
==============  =============================================  ==========

Size and timing
---------------

``make regs-ooc`` synthesizes each block alone (``read_slang`` and
``synth_ecp5 -nowidelut``) and places and routes it with ``nextpnr-ecp5
--85k --package CABGA554 --speed 7 --out-of-context --placer static`` at
its clock plus a third (75 MHz for the control domain). Figures at
``637f1fa``, maximum frequency after routing:

==========  =======  ======  =====  =========  ===========  ==========
Block       Clock    Target  LUT4   Flip-flop  RAM slices   Reached
==========  =======  ======  =====  =========  ===========  ==========
reg_port    control  75      644    407        0            112.6 MHz
core_regs   core     107     755    335        8            136.8 MHz
rx_regs     link RX  160     650    202        32           132.2 MHz
sram_regs   SRAM     133     386    142        8            158.6 MHz
==========  =======  ======  =====  =========  ===========  ==========

The image needs one of each and two rx blocks, 3,085 LUT4 sites in all. The
rx block meets its 120 MHz clock but misses the margin of a third. Its worst
path runs from the scan's registered counter index through the RAM read, the
bank multiplexer and the 32-bit adder back into the RAM's write data. A third
scan stage with a bypass for a counter written and read in consecutive cycles
would shorten it.

The counters were first built as one 32-bit register and adder per counter.
The rx block was then 5,649 LUT4 sites, and a single-stage RAM scan came to
676 sites but only 88.8 MHz:

==========  =======================  ==================  ==================
Block       Registers                One-stage scan      Two-stage scan
==========  =======================  ==================  ==================
commit      ``9fce6ae``              ``676b8da``         ``637f1fa``
core_regs   1,303, 165.5 MHz         761, 85.8 MHz       755, 136.8 MHz
rx_regs     5,649, run stopped       676, 88.8 MHz       650, 132.2 MHz
sram_regs   441, 164.9 MHz           377, 99.8 MHz       386, 158.6 MHz
==========  =======================  ==================  ==================

The synthesis of ``reg_port`` logs an assertion failure of ABC's ``&mfs``
step (``Abc_LitIsCompl``). ABC has written its mapped netlist before that
step, and yosys reads that netlist, so the result is valid but not
re-optimised by ``&mfs``.

Not run
-------

The port is not connected in ``seeder_top``, so ``spi_miso`` still idles and
the soft resets stay tied off. The counters' increments (core counts, lane
errors, realignments), the lane enables, the aligned lanes and the drift
table write port are not wired to their units. The bus and acknowledge-data
crossings need a routed delay below the tag's delay plus one capture period,
which no check measures, and the crossing check has not run on a design with
the port. The soft reset request ends at the asynchronous reset of the
domain's reset synchroniser, whose instance names do not match the crossing
check's synchroniser pattern. Hold timing was not checked. The testbench ran
only under Verilator, not Icarus.

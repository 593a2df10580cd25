Register port and spy copier
============================

The crate controller reaches the board's registers through an SPI slave in
the control domain (50 MHz) and a request-acknowledge bridge to register
blocks in the core, link RX (one per bank) and SRAM domains. The SRAM domain
also holds the spy copier with its accept queue and the SRAM controller. This
record covers what was built, how it was tested, and its size and speed
placed alone. None of it is connected in the top level yet, and the
pre-buffer in the core and the accept front end in the machine domain are
not built.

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

At commit ``35aa389`` both variants pass all 682 checks. The log gives 46
writes done and 14 refused in the reset scan, 3 of them starting in the first
core cycle after the reset, and acknowledges from the core and rx blocks 5 to
6 control cycles after the access start. ``make regs-test`` then plants
faults in a copy of the sources and requires the testbench to fail on each:

==============  =============================================  ==========
Fault           Change                                         Mismatches
==============  =============================================  ==========
refused_code    status 0x02 sent as 0x01                       22
stale_tag       acknowledge taken on any tag change            40
late_request    a block in reset keeps its last served tag     2
stray_clear     a clear applied without an access              28
==============  =============================================  ==========

Independent testbench
---------------------

A second testbench, ``tests/regspec/tb_regspec.sv``, was written from the
interface document (sections Register port, Register map and Where requests
meet) and the specification's section "Clocks, crossings and resets", with
the RTL read only for its ports and parameters. ``make regs-spec`` builds it
for both variants, runs it, and then plants two faults in a copy of the
sources.

The bench takes the place of the top level. It runs the control (50 MHz),
SRAM (100 MHz), machine, core, both link RX and the link TX clocks at periods
off each other's grid, so that every phase between them occurs, and every
domain has its own reset synchroniser, fed by a bench reset and the domain's
soft reset bit. Every clock can be stopped. The SPI master runs mode 0 at
10 MHz and 1 MHz, starts each transaction at a random point of the control
clock and samples ``spi_miso`` on the rising edge. A lost acknowledge is
made by holding the acknowledge tag between a block and the port. A model of
the SRAM controller shows the word of ``read_address`` three cycles later and
can stall, either with no word or with the word of an older address.

=====================================  ========================================================
Group                                  What is checked
=====================================  ========================================================
identifier and status                  identifier of the variant, status bits with each lock,
                                       the machine clock and each of the six domain resets
read and write                         every RW register with 6 patterns and 20 random words,
                                       unused bits read as zero, the lane enable, freeze,
                                       accept delay and read address outputs, one drift table
                                       strobe per data write, accept delay 0 to 15 and large
refusals                               every read-only register and 19 unknown addresses (read
                                       and write), 6 unknown commands, all 0x03 and no effect
counters                               all 134 counters count a different number, a clear with
                                       any value, its neighbour untouched, a core counter
                                       wrapped past 2^32 (variant A)
read while counting                    every value read is one the counter held between the
                                       request reaching the block and its acknowledge
clear in the cycle it counts           a clear swept across one increment, 75 to 112 points
                                       per block
soft resets                            one pulse of 8 control cycles per request, the domain in
                                       reset, 0x0002 reads 0, registers back to their power-up
                                       values, counters kept, a request for a domain in reset
                                       (held, or by an earlier request) dropped
domain in reset, clock stopped         0x02, no request tag change, no effect after the return
no acknowledge                         0x01 on every block, a stale acknowledge during the next
                                       access, the waiting SRAM read and the write behind it
reset on the way                       reset as soon as the tag leaves: 0x01 and no effect
reset end scan                         block reset ending at 67 points around the start of a
                                       read and of a write: 0x00 with effect or 0x02 without
reset meets the request                a 6 or 25 ns block reset swept across the tag's arrival
                                       (150 points per block), no effect after the transaction
SPI at 1 MHz                           acknowledge after 30 control cycles 0x00, after 100 0x01
``spi_miso`` timing                    changes only 40 to 60 ns after a rising ``spi_sck``
=====================================  ========================================================

At commit ``18a7697``, ``make regs-spec`` took 8 min 1 s. Every group passes
in both variants except one:

=======  ======  ======  ========================================================
Variant  Checks  Failed  Failed checks
=======  ======  ======  ========================================================
A        8,754   4       core, link RX left and right with the machine PLL
                         unlocked, SRAM with the oscillator PLL unlocked: 0x00
B        8,752   4       the same
=======  ======  ======  ========================================================

The interface document refuses an access to a domain "whose PLL is
unlocked" with 0x02. The control side refuses only for a domain reset or a
missing heartbeat (section Design), and a domain whose PLL has lost lock
can keep a heartbeat. The four checks stay in, and ``regs-spec`` is listed in
``tests/known_misses.txt`` until the document or the port changes. Both
planted faults are caught beyond these four failures:

================  ============================================  ====================
Fault             Change                                        New mismatch lines
================  ============================================  ====================
refused_code      status 0x02 sent as 0x01                      42
missed_increment  increment lost in the cycle the scan takes    55
                  its counter
================  ============================================  ====================

The log also gives these figures, in cycles of the block's clock counted
from the cycle in which the request tag is first sampled at the block. In
every block a clear removes the increments up to cycle 3 and counts those
from cycle 4, and the acknowledge leaves in cycle 5. A read of a core or
SRAM counter returns the count of the increments before cycle 4 (the rx
counters change too rarely in that test to tell). The reset end scan gave
85 to 91 accesses done and 43 to 49 refused per block, and none timed out.
When a short reset meets the request, a tag first sampled two or more
cycles before the reset ends is dropped (0x01, no effect), and one sampled
a cycle before or later is carried out. Every block got 5 to 7 requests in
its first cycle out of reset, all carried out. ``spi_miso`` changed 40.0 to
60.0 ns after a rising edge.

We took the following readings where the documents leave a choice open:

* unused bits of an RW register read as zero (0x0003 bit 0, 0x0004 bits
  23:0, 0x1000 bits 13:0, 0x1001 bits 4:0, 0x2010 bits 19:0), and an accept
  delay is compared with 12 as a whole word, so 0x10 is stored as 12;
* the core and link RX domains run from the machine PLL and the SRAM domain
  from the oscillator PLL, as in the specification's clock table;
* the twelve core increment inputs follow the register map from 0x0010 to
  0x001C without 0x0018, each adds its value, and bit ``i`` of an rx input
  is lane ``FIRST_LANE + i``;
* the spy write pointer and wrap count are not counters, so a write to them
  is answered with 0x03;
* a soft reset write ends with 0x00 even when its request is dropped;
* defaults that the register map does not give (drift address and data,
  accept delay, SRAM read address) are the values read after power-up, and
  a soft reset must restore them;
* the second read of an SRAM word returns bits 35:32 in bits 3:0;
* the link RX counters count frame statuses, at most one per lane and frame
  (72 link cycles), so the bench gives each of them at most one increment
  in 24 link cycles.

The last reading matters. With all 60 counters of a bank counting, the rx
block loses counts when increments come closer than 24 cycles, because a
pending count of 2 bits is folded in once every 60 cycles (section Design).
The interface document states no rate. Measured with
``build/regspec/obj_A/tb_regspec +skip_wrap +rx_rate`` at ``a4498fc``, with
20 increments per counter and 15 counters read:

====================  ================  =================
Increment every       Counters short    Largest shortfall
====================  ================  =================
1 to 3 cycles         15                17
4 and 6 cycles        15                14
8 cycles              15                11
12 cycles             15                8
16 cycles             15                4
24 and 48 cycles      0                 0
====================  ================  =================

The rule for a clear in the cycle of an increment cannot be seen at the
block's ports, because the cycle of the clear is not visible there. A fault
that drops the increment of the clear's own cycle moves the clear's cut from
cycle 4 to 5, which looks like a later clear and stays before the
acknowledge. It is not caught (``tests/regspec/planted.sh
clear_drops_increment``). The first testbench checks this rule on a counter
unit alone. The rx reads while counting see a change only every 24 cycles,
which tests tearing in the rx blocks only weakly.

The two benches expect the same outcome everywhere they overlap. They
differ in scope. Only the new bench checks a refusal for an unlocked PLL,
and the first checks just the status bits. The new bench also runs the reset
scans, the reset on the way and the soft reset held by an earlier request on
all four blocks (the first on the core), checks reads while counting against
the counter's history and the ``spi_miso`` window of the interface document,
and wraps a counter through the port. The first bench alone checks
transactions cut short by ``spi_cs_n``, ``spi_sck`` high and low for 40 and
60 ns, a wrap and a clear on the same cycle on the counter unit, and the
SRAM controller and spy copier. The new bench ran only under Verilator.

Size and timing
---------------

``make regs-ooc`` synthesizes each block alone (``read_slang`` and
``synth_ecp5 -nowidelut``) and places and routes it with ``nextpnr-ecp5
--85k --package CABGA554 --speed 7 --out-of-context --placer static`` at
its clock plus a third (75 MHz for the control domain). Figures at
``35aa389``, maximum frequency after routing:

===============  =======  ======  =====  =========  ===========  ==========
Block            Clock    Target  LUT4   Flip-flop  RAM slices   Reached
===============  =======  ======  =====  =========  ===========  ==========
reg_port         control  75      644    407        0            112.6 MHz
core_regs        core     107     756    336        8            132.3 MHz
rx_regs          link RX  160     650    203        32           130.9 MHz
sram_regs        SRAM     133     366    150        8            171.3 MHz
sram_domain_ooc  SRAM     133     1,002  860        11           152.5 MHz
===============  =======  ======  =====  =========  ===========  ==========

The last row is the SRAM register block with the spy copier and the SRAM
controller (next section). The image needs the control side, the core block,
two rx blocks and the SRAM domain, 3,702 LUT4 sites in all. The rx block
meets its 120 MHz clock but misses the margin of a third. Its worst
path runs from the scan's registered counter index through the RAM read, the
bank multiplexer and the 32-bit adder back into the RAM's write data. A third
scan stage with a bypass for a counter written and read in consecutive cycles
would shorten it.

The counters were first built as one 32-bit register and adder per counter.
The rx block was then 5,649 LUT4 sites, and a single-stage RAM scan came to
676 sites but only 88.8 MHz. The column for ``637f1fa`` is the two-stage scan
before the register blocks started their accesses a cycle after the capture:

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

SRAM controller and spy copier
------------------------------

The SRAM controller drives every pin from a register. A command leaves in
cycle ``n``, write data in cycle ``n + 2``, and read data is captured at the
end of cycle ``n + 2``. A write never follows a read directly, which gives
the bus an idle cycle to turn around. Copy writes take every cycle they ask
for, and the read window of 0x2010 and 0x2011 fetches in the cycles left
over. The forwarded SRAM clock needs an ODDRX1F at the pin, so the top level
instantiates it, and ``sim/primitives/ODDRX1F.v`` models it for simulation.

The copier keeps eight accepts in a queue, each with its pre-buffer slot and
the slot count of its event. At the start of a copy it refuses an accept
whose event is more than 13 slots old, because a copy takes up to 3 slots.
It reads the record row by row and writes it to record ``spy_pointer``, with
the length computed from the header's hit and seed counts, and counts a copy
mismatch when the trailer does not carry the header's event number and that
length. A freeze refuses new accepts and holds the queued ones.

``make regs-test`` also runs two more benches against the behavioural SRAM
model ``sim/sram/sram_pipelined.sv``, which takes a write's data two edges
after its command, drives read data for one cycle while ``sram_oe_n`` is
low, and counts data not driven in time and both sides on the bus.

* ``tb_sram`` sends 12,000 cycles of random copy writes (0 to 95% of the
  cycles) and read-window moves over small and full address ranges. Every
  fetched word is compared with the memory as it stood when the read command
  left the pins: 850 fetches and 5,653 writes, no mismatch and no SRAM
  protocol error. A read window starved by copy writes for 50 cycles must
  not fetch, and fetches once they end.
* ``tb_spy`` copies records of 6 to 177 words from a pre-buffer model into
  the SRAM and compares every word: five copies (two of the same event), ten
  accepts in ten cycles (one copied at once, eight queued, one refused),
  accepts 14 and 13 slots after their event (refused and copied), a freeze
  (an accept refused, queued accepts held, the running copy finished), a
  record changed in the pre-buffer during its copy (one mismatch), and 4096
  short records for a wrap of the record number.

Four more planted faults are caught: write data driven a cycle early
(``early_data``, SRAM protocol errors), a record length one short
(``short_record``), a queue nine deep (``deep_queue``) and a copy allowed to
start 14 slots after its event (``late_start``).

Placed alone, the SRAM domain with its register block, the copier and the
controller (``tests/regs/sram_domain_ooc.sv``) reaches 152.5 MHz against 133
(table above). Its first version reached 101.9 MHz, limited by the queue
head's age check into the copier's state. Registering that check, the
trailer comparison, the read window's word and address comparisons, the
register block's address decode and the queue's fill flags brought it to
152.5 MHz. Between two of these steps, adding the two-flop synchroniser for
the freeze alone moved it from 138.3 to 125.8 MHz, so a margin of a few
percent in these runs is within placement noise.

Not run
-------

Nothing is connected in ``seeder_top``, so ``spi_miso`` and the SRAM pins
still idle and the soft resets stay tied off. Connecting it needs the package
and the new folder in the synthesis file list. The pre-buffer, its writer in
the core and the accept front end are not built, so no record has gone from
an event to the SRAM, and the copier's row layout is this design's own
choice. A copy abandoned by an SRAM reset is not counted, as the
specification asks, and the record pointer restarts from zero with the SRAM
domain. The counters' increments (core counts, lane
errors, realignments), the lane enables, the aligned lanes and the drift
table write port are not wired to their units. The outcome of a lane enable write
during an event (interface document, section Where requests meet) therefore
remains open: the register changes at once in the core domain, and taking it
over at the next slot start is left to the receive banks once they are
connected. The bus and acknowledge-data
crossings need a routed delay below the tag's delay plus one capture period,
which no check measures, and the crossing check has not run on a design with
the port. The soft reset request ends at the asynchronous reset of the
domain's reset synchroniser, whose instance names do not match the crossing
check's synchroniser pattern. Hold timing was not checked. The testbench ran
only under Verilator, not Icarus.

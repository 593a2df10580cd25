Register port and spy copier
============================

The crate controller reaches the board's registers through an SPI slave in
the control domain (50 MHz) and a request-acknowledge bridge to register
blocks in the core, link RX (one per bank) and SRAM domains. The SRAM domain
also holds the spy copier with its accept queue and the SRAM controller. This
record covers what was built, how it was tested, its size and speed placed
alone, and its connection in the top level with the accept front end
(section "Integration in the top level"), and the pre-buffer with its
writer, built last (section "Spy pre-buffer and writer").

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

The control side now also refuses an access when the PLL of the target
domain is unlocked: the oscillator PLL for the SRAM domain, the machine PLL
for the core and both link RX domains. After that change ``make regs-spec``
passes in both variants with every check (8,754 in A, 8,752 in B), both
planted faults are still caught, ``make regs-test`` still passes, and
``regs-spec`` is no longer a known miss.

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

Integration in the top level
----------------------------

``seeder_top`` now holds every block of this record, and ``flow/files.f``
reads ``rtl/ctrl`` with its package, so synthesis, lint and the top-level
testbench see the same list. The register port runs on the control clock and
drives the soft reset inputs of the domains' reset synchronisers, which were
renamed ``*_reset_sync`` so that the crossing check's pattern finds them.
The status register gets both PLL locks, the domain resets and a machine
heartbeat (bit 2 of a free-running 3-bit count, so it changes every 100 ns).

The core block sits on the core clock. Its lane enable register is copied
into the receive banks three cycles after ``rx_read_start``, which is the
cycle before window cycle 0. The banks gate each hit with the enable in the
cycle they present it and register the previous event's status in that same
cycle, so the event whose reads begin uses the new value and the event before
it keeps the old one for its hits and its status. This settles the lane
enable outcome of "Where requests meet" in the interface document, whose row
now says so. The aligned lanes come from the link domains through two
flip-flops. Drift table writes are registered once more and go to the table
ports of all four engines through a new ``core_top`` input. A second new
``core_top`` output carries the router's drop count with its report strobe,
the merge start, the mask of merged engines and the six counts of every
engine. ``core_counts`` adds the counts of the merged engines at the merge
start, as the event word does, and takes events processed, seeds left out,
truncated, reloaded and flushed from the transmit record. The increments are
at most 1,020 per event, inside the block's 10-bit increment.

The receive banks present their lane statuses in the core domain, once per
event, and have no per-lane error pulses in their link domain. ``lane_counts``
therefore turns each status into four flags (CRC error, code error, event
mismatch or bad hit count, missing frame), crosses them into the bank's link
domain, captured after a toggle has passed two flip-flops, and pulses the
rx block's counters for one cycle. The flags stand for a whole slot before
they change, 72 link cycles, against the three cycles the capture needs.
Realignments count the falling edges of a lane's aligned flag. A bank whose
reads were cut by its reset presents no status and counts nothing for that
event.

The accept front end (``spy_accept``) samples ``accept_in`` on the machine
clock and writes the slot count of the accept's slot into an eight-entry
dual-clock queue with Gray-coded pointers. The slot count is the slot tag
extended to 8 bits, so its low bits are the pre-buffer slot of the slot's
event and it never reloads on a sync. The SRAM side takes one accept per
cycle, subtracts ``accept_delay`` and hands the event slot to the copier.
Accepts arrive at most once per machine cycle and leave once per SRAM cycle,
so the queue holds two or three entries at most while both sides run. The
slot count itself crosses as a Gray code through two flip-flops. The queue
takes both domains' resets, each synchronised to the other side.

The pre-buffer is not built. The copier reads a 288-bit row, eight 36-bit
words, in one access, and a DP16KD reads at most 36 bits a cycle, so the
pre-buffer needs eight DP16KD (512 words of 36 bits each, one per word
column), although 16 records of 177 words would fit in six by capacity. The
writer is the hard part. The receivers present slot ``j`` of five lanes per
cycle, while the record wants every lane's hits together and compacted, so
the place of a lane's first hit depends on the hit counts of all lower lanes,
which are known only after window cycle 39. The writer must therefore hold
the whole event's hits (192 of 25 bits) while the next event arrives 48
cycles later, and write about three 36-bit words a cycle on average. The
seeds of an event come three slots after its hits, so the hits of a later
event share the eight columns' write ports with them. Two
events in flip-flops are 9,600 flip-flops, and LUT RAM that gives a lane's
eight slots in one cycle needs eight banks with a rotation on both sides. We
estimate either at 2,500 to 4,000 LUT4 sites with the word packer, which is
not a synthesized figure. The receive banks' deskew RAMs already hold every
lane's hits by slot tag for 16 slots, so a second read port there, or a
record with the hits in order-key order, would remove the reordering. Until
then ``row_data`` is tied to zero, and a copy writes the six words of an
empty record and counts a copy mismatch, which the top-level case below
relies on.

Checks of the integration
~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level testbench now drives the SRAM pins into
``sim/sram/sram_pipelined.sv`` and runs an SPI master that idles unless a
case lists accesses. The new case ``top_A_registers`` plays 105 nominal
events and makes thirteen accesses at 10 MHz, 13 slots apart, with accepts
in slots 90 and 150. A write of 0x0003 in slot 137 freezes the spy buffer
and a write of 0x0002 in slot 163 resets the SRAM domain. With the case as
rewritten after ``09ba33e`` (``make tb-case-top_A_registers``, RTL and
testbench as at ``93c74bb``) every frame matches the model and the reads
give:

======  =======  =================================  ============
Slot    Address  Register                           Read
======  =======  =================================  ============
20      0x0000   identifier                         0x5EED000A
33      0x0001   status (locks, machine clock)      0x00000007
46      0x0010   events processed                   0x00000027
59      0x0100   CRC errors of lane 0               0
72      0x0010   events processed                   0x00000041
85      0x0005   lanes aligned                      0x00FFFFFF
98      0x2001   spy write pointer                  1
111     0x2004   copy mismatches                    1
124     0x0100   CRC errors of lane 0               0
150     0x2003   refused accepts                    1
176     0x2001   spy write pointer                  0
======  =======  =================================  ============

The events processed rose by 26 in 26 slots, inside the case's range of 25
to 27. The copy of the empty record made six SRAM writes with no protocol
error in the SRAM model, the accept during the freeze was refused without a
copy, and the SRAM domain's soft reset set the record pointer back to zero.
With the identifier expected as 0x5EED000B and seven SRAM writes expected,
the first version of the case (55 events, the first nine reads) fails with
both errors.

With the SRAM model and the SPI master in place, ``make tb-ci`` passes all
25 cases at ``93c74bb`` (16 of variant A with the new one, 9 of B) in 15.2
minutes with ``TB_JOBS=3``, and again at ``8fbadad`` with the rewritten
register case in 3.9 minutes without a rebuild, so the live SPI and SRAM pins
change no output frame. At the same commit ``make regs-test`` passes both variants (682
checks each, 850 SRAM fetches, the spy bench) and catches all eight planted
faults in 7.0 minutes, ``make core-engine`` matches 50 transmit records of
each variant with the model through the changed ``core_top``, ``make
core-units`` passes with the stand-in engine and catches its 11 damaged
vector files, and ``make top-lint``, ``make pins-check``, ``make
crossings-selftest`` and ``make docs-check`` pass as well. ``make
tb-selftest`` passes at ``1af68f0``, after the loopback stand-in got the bus
enable that the testbench now reads. The crossing check on a routed image
was not run, because the image does not fit the device.

Size of the new logic
~~~~~~~~~~~~~~~~~~~~~

The new units were synthesized alone at ``93c74bb`` (``read_slang`` and
``synth_ecp5 -nowidelut``) and placed and routed alone with ``nextpnr-ecp5
--out-of-context --placer static`` at a third above their fastest clock
(107 MHz for ``core_counts``, 160 for ``lane_counts``, 133 for
``spy_accept``, applied to every clock of the unit):

============================  ==========  ==========  =========  =========================
Unit                          Clocks      LUT4 sites  Flip-flop  Reached after routing
============================  ==========  ==========  =========  =========================
core_counts                   core        429         82         no register-to-register
                                                                 path inside the unit
lane_counts, each of two      core, RX    110         113        1,009 MHz core,
                                                                 427.7 MHz link RX
spy_accept                    machine,    69          88         230.0 MHz machine,
                              SRAM                               293.0 MHz SRAM
============================  ==========  ==========  =========  =========================

``spy_accept`` keeps its queue in two LUT RAM slices. The three units add
718 LUT4 sites, and ``seeder_top`` adds 98 flip-flops of wiring (lane
enables, aligned lanes, drift table write, machine heartbeat). The register
blocks, the copier and the SRAM controller are the 3,702 LUT4 sites placed
alone above, so the register port with its feeds comes to about 4,420. Most
of ``core_counts`` is its adders, six sums of four 8-bit counts, each 10 bits
wide, whose timing is set by the engines' count registers in front of it
and was not measured alone. No DP16KD is added, because the pre-buffer is
not built.

Spy pre-buffer and writer
-------------------------

The pre-buffer (``spy_prebuffer``) is eight DP16KD of 512 words of 36 bits,
one per word column, written on the core clock and read on the SRAM clock
with the copier's two-cycle latency. The writer (``spy_writer``) sits in the
core domain of ``seeder_top`` and takes the receivers' hits, the read start
and tag, and the transmit record. It is described in the specification,
section "Spy buffer", with its cycle arithmetic.

Choice of the order
~~~~~~~~~~~~~~~~~~~

The record is lane-major and the receivers are slot-major, so every design
needs a store that turns one into the other. We keep the hits by hit ID in a
hold RAM of five banks, hit ``h`` in bank ``h mod 5``. The five hits of a
receiver cycle then land in five different banks, and so do any five
consecutive IDs, so the writer reads the event back five IDs a cycle and the
hits arrive in record order. What is left is to squeeze out the absent hits
of each group of five and to lay the rest after the hits before them. We
considered three others:

* Reading a whole lane per cycle needs eight banks (three more DP16KD) and a
  compaction of eight hits instead of five.
* Writing each hit at its record position is impossible at arrival, because
  the position depends on the counts of all lower lanes, which are known only
  after window cycle 39.
* Keeping two events in flip-flops costs about 9,600 flip-flops and a
  192-way read.

The words leave through twelve hit registers indexed by record position
modulo 12. A 288-bit row holds exactly twelve hits, so each column's words
come from fixed halves of these registers and no column needs a data
multiplexer for the hits. The lane counts ride ahead of the hits as five
hit positions, and the header, lane flags, seeds and trailer come one word a
cycle from the transmit record, which wins a column over the hit path for one
cycle.

Tests
~~~~~

``tests/regs/make_spy_vectors.py`` writes ``tests/cases/spy_writer/vectors.txt``
from the model: 16 events through ``process_event`` of variant A (nominal
events, six of them with missing lanes, CRC errors and hits lost to code
errors, three of 192 hits and one over-full event) and 49 events with random
hits and 0 to 32 random seeds (no hits, all hits, a single hit in the first or
last lane, every hit count modulo 3, reload bits, event numbers wrapping past
65535). Each event carries the hits as the receivers present them, with a
random word on every absent or idle lane, the transmit record with random
words past the seed count, and the model's record (``seeder.spy.spy_record``).
``tb_spy_writer`` plays them on the core schedule (read start at core cycle
18, transmit record at 153), reads every record at core cycle 201 of its
slot on the SRAM clock, one row per SRAM cycle and so faster than the copier,
and compares every word. ``make regs-test`` builds and runs it and first
checks that the committed vectors equal what the script writes now.

At ``650abb4`` all 65 records (6 to 177 words) equal the model's records.
Two faults planted by ``tests/regs/planted.sh`` are caught:

=============  ================================================  =====================
Fault          Change                                            Caught
=============  ================================================  =====================
hit_order      the five hits of a read taken in reverse order    event 0, 96 of 106
                                                                 words differ
lost_deferral  a hit word that meets the record path is dropped  event 3, 2 of 117
               instead of written a cycle later                  words differ
=============  ================================================  =====================

``top_A_registers`` now writes an accept delay of 5 in slot 59 (in place of
the baseline read of 0x0100, whose later read is now checked as zero), so
the accept in slot 90 copies the record of the event in slot 85. The
testbench compares every word of SRAM record 0 with the model's record of
that event, written by ``tests/tb/make_cases.py`` into the case. All 143
words equal the model's record, the SRAM model counts 143 writes and no
protocol error, the copy mismatch counter reads 0 in slot 111, and every
output frame matches the model. With one bit of word 7 flipped in the
expected record the run fails with ``spy record 0: 1 of 143 words differ from
the model's record``. The writer's check that the seeds stay unchanged while
its record path reads them fires when the bench changes a seed during a
record.

At ``44357c2``, with the RTL of ``650abb4``, these pass:

* ``make regs-test``: ``tb_sram`` (850 fetches, 5,653 writes), ``tb_spy``
  (30 checks), ``tb_spy_writer`` (65 records), ``tb_regs`` (682 checks in
  each variant), the committed vectors equal the script's output, and all ten
  planted faults are caught;
* ``make regs-spec``: 8,754 checks in A and 8,752 in B, both planted faults
  caught;
* ``make tb-ci`` with ``TB_JOBS=3``: all 25 cases in 14.8 minutes, and
  ``make tb-selftest``;
* ``make top-lint`` (no warnings from the new files), ``make docs-check``.

Size and timing
~~~~~~~~~~~~~~~

``make spy-ooc`` synthesizes the writer with the pre-buffer
(``tests/regs/spy_writer_ooc.sv``) with ``read_slang`` and ``synth_ecp5
-nowidelut``, as ``regs-ooc`` does, and places and routes it with
``nextpnr-ecp5 --out-of-context --placer static`` and the core clock
constrained to 107 MHz and the SRAM clock to 133 MHz. Figures at
``650abb4``:

=====================  ==========  =========  ======  ==============  ==============
Unit                   LUT4 sites  Flip-flop  DP16KD  Core clock      SRAM clock
=====================  ==========  =========  ======  ==============  ==============
writer and pre-buffer  3,963       1,647      13      110.89 MHz      156.10 MHz
=====================  ==========  =========  ======  ==============  ==============

Both clocks meet their targets, by 3.6% on the core clock. With the
placer seeds 2 and 3 (``--seed``, same netlist) the core clock reaches 111.56
and 113.08 MHz and the SRAM clock 161.71 and 154.58 MHz. The first
placed version reached 56.0 MHz on the core clock, limited by divisions by
three that yosys built as carry chains from the batch's hit count into the
word pointers; registering the compacted batch, turning the divisions into
tables and stepping the record path with a down-counter brought it to 110.89
MHz. These steps were working states between ``0bedab3`` and ``650abb4``.
Eight DP16KD are the pre-buffer and five the hold RAM, and no LUT RAM is
used.

The LUT4 cells split as follows by synthesis at ``650abb4`` (3,901 cells
without carry chains), measured by tying parts off:

=====================================================  =========
Part                                                   LUT4
=====================================================  =========
reading the 32 seeds of the transmit record             1,093
capture of five lanes and the turn into the banks         815
compaction, hit registers, column selects and control   1,993
=====================================================  =========

The seeds cost most, because the transmit record hands over all 1,536 seed
bits at once, and any reading of them one 36-bit word at a time is a
multiplexer of about that many inputs. A port that gave the two seeds the
merger accepts per cycle would remove most of it. The capture of five lanes
per cycle repeats the router's own capture stage, and a second read port on
the receive banks' deskew RAMs, which already hold every lane's hits by slot
tag, would remove the hold RAM, its five DP16KD and the turn into the banks.
Both need changes outside the spy path. The writer adds 4.7% of the
device's LUT4 sites to an image that is already 1.61 times the device.

The pre-buffer is the only new crossing: its write port is on the core clock
and its read port on the SRAM clock, inside the block RAM, and the copier
reads a slot only after the record is finished (specification, section
"Spy buffer"). The crossing check already treats every path into or out of
the SRAM domain as asynchronous and accepts one that ends in a cell named as
a buffer, which ``spy_buffer`` is, so its list needs no entry. It has not run
on a routed image.

Not run
-------

The pre-buffer and its writer were placed only alone, and the whole image
with them was not synthesized. A record whose event is flushed by a core
reset or dropped by a restart is never finished, and no test covers it. The
writer's bench runs only under Verilator. The flushed-events counter
counts the flushed bit of the core's event word, which only the transmitters
set, so it reads zero. An accept that meets a full accept queue is lost
without a count; the queue fills only when the SRAM side stops reading
without a reset. A copy abandoned by an SRAM reset is not counted, as the
specification asks, and the record pointer restarts from zero with the SRAM
domain. The drift table writes and the soft resets of every domain but the
SRAM's are wired but not exercised by a top-level case. The bus, acknowledge data,
lane status and accept entry crossings need a routed delay below their
toggle's or pointer's delay plus one capture period, which no check
measures, and the crossing check has not run on a design with the port.
Hold timing was not checked, and the new units were placed only alone. The register
bench ran only under Verilator, not Icarus, and the top-level netlist run
cannot check the SRAM protocol, because the netlist has no bus enable to
read.

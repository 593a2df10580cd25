Register port and spy copier
============================

The crate controller reaches the board's registers through an SPI slave in
the control domain (50 MHz) and a request-acknowledge bridge to register
blocks in the core, link RX (one per bank) and SRAM domains. The SRAM domain
also holds the spy copier with its accept queue and the SRAM controller. This
record covers what was built, how it was tested, its size and speed placed
alone, and its connection in the top level with the accept front end
(section "Integration in the top level"). The pre-buffer in the core and its
writer are not built.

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

Link RX counters on the whole device
------------------------------------

The first place and route of the bring-up image A1 (variant A with engine 0
alone, ``make pnr-A1 PNR_OPTIONS=--timing-allow-fail``, seed 1) gave the two
link RX clocks 81.65 MHz (``clk_rx_left``) and 82.58 MHz (``clk_right``)
against 120 MHz. Its log does not name a commit, and the RTL has not changed
from ``9cdcf36``, which added the image, to ``b31dc51``. Both worst paths lie
in the rx register blocks and not in the receivers. They start at the remote
end's ``access`` register and run through ``pick_access``, the counter pick
(the access's index or the scan's), the 60-way selection of the 2-bit pending
counts and the index decode into the register that feeds the value adder:

.. code-block:: text

   Source left_registers.remote.access_TRELLIS_FF_Q.Q
   routing  2.45  4.51 Net left_registers.counters.pick[1] (32,79) -> (32,40)
   routing  2.32 11.92 Net left_registers.counters.value_CCU2C_S1_5_A0_TRELLIS_FF_Q_DI_LUT4_Z_1_D[1] (32,41) -> (32,74)
   Info: 2.54 ns logic, 9.71 ns routing

   Source right_registers.remote.access_TRELLIS_FF_Q.Q
   routing  4.59  6.47 Net right_registers.counters.pick[0] (32,81) -> (43,13)
   Info: 2.33 ns logic, 9.78 ns routing

The paths are 12.25 and 12.11 ns with ten and nine LUT levels, and about
80% of each is routing. The pick drives the take decode of all 60 pending
counts, whose increments come from ``lane_counts``, and on the whole device
the pick runs from row 79 to row 40 of the left block and from row 81 to
row 13 of the right. Placed alone the same block reached 130.9 MHz (section
"Size and timing").

Pipelined counters
~~~~~~~~~~~~~~~~~~

``reg_counters`` now has a pipelined form (``PIPELINED``), which the rx
blocks and the core block use. The direct form keeps its logic and stays in
the SRAM block and in the counter unit of ``tb_regs``. In the pipelined form
every stage starts from registers:

=====  ======================================  ==============================================
Cycle  Registers                               Work
=====  ======================================  ==============================================
0      ``select`` (the remote's ``access``)    access starts
1      ``start``, ``hit``                      rising edge of select, index decoded one-hot
2      ``take``, ``take_index``,               one-hot take of the access's counter or the
       ``pick_access``                         scan's, pending count taken and restarted from
                                               the cycle's increment
3      ``group``, ``gather_index``,            each group of eight passes on the pending
       ``same``, ``wipe``                      count of its taken counter, or zero
4      ``word``, ``carried``, ``address``      RAM word (or the sum being written, when
                                               ``same`` is set), sum formed and written back
5      ``value``, ``value_valid``              value to the remote end
=====  ======================================  ==============================================

The scan is a one-hot ring beside its binary index. It holds for the cycle
the access takes, so every counter still comes round once in 60 cycles, or
61 with an access. The same counter can be taken in two consecutive cycles,
by the scan right before or after the access, and the RAM holds the first
sum only after the edge that ends the second read, so ``word`` takes the
adder's output when ``same`` is set. The scan and the stages after the take
run through a reset of the domain, so a pending count already taken still
reaches the RAM. A clear zeroes ``word`` and ``carried`` in stage 4, and the
pending count restarts from the increment of cycle 2, so the rule for a
clear in the cycle a counter counts holds with cycle 2 as the clear's cycle.
``rx_regs`` registers the counter index from the captured address, which
stands from its capture until the next one, and ``lane_counts`` now sends
its increments from registers, one link cycle later than before, so that
the pending counts can be placed next to them. Neither changes a count.

The core block followed after the A1 run below showed its counters
stretched as well. ``core_regs`` now uses the pipelined form and decodes
the captured address into registers before the access starts, as the SRAM
block does: the counter select and index, the three write selects and the
read data of every register but the counters.

A counter access now takes four cycles of its block's clock more, 33 ns in
an rx block and 50 ns in the core. The independent bench measures it from
the cycle in which the request tag is first sampled at the block. In the rx
and core blocks a clear now removes the increments up to cycle 5 and counts
those from cycle 6 (3 and 4 before), and the acknowledge leaves in cycle 9
(5 before). ``tb_regs`` logs acknowledges from the core and rx blocks 5 to
9 control cycles after the access start (5 to 6 before), against the 40
control cycles of a read and 35 of a write at 10 MHz and the bridge's
64-cycle time-out, so no access changes its outcome. The interface document
(section Register port) still gives 5 to 6 control cycles for a remote
access.

Checks
~~~~~~

``make counters-test`` is new. It runs ``tests/counters/tb_counters.sv``,
a cycle model of the counter unit with random increments and accesses
(reads and clears of random counters, two or more idle cycles between
accesses like the remote end), a reset after every pending count is folded,
a clear swept across one increment from three cycles before to seven after
select rises, and a read of every counter at the end. It builds four
forms: the rx blocks' (60 counters, pipelined, 2-bit pending counts, an
increment at most every 24 cycles on a third of the counters and at random
on the rest), the same counters in the direct form, 12 pipelined counters
with 10-bit increments every cycle, and two pipelined counters with 32-bit
increments, which wrap. Every value must come in the cycle the form
promises and equal the model's count at the cut. Four faults planted in the
rx form must fail it. At ``9572a17``, with the counters of ``b17f1ee``,
which ``96cb136`` does not change:

======================  ==============================================  =============
Run                     Change                                          Failed checks
======================  ==============================================  =============
rx form                 none, 17,889 reads and 5,887 clears             0 of 329,818
direct form             none, 23,117 reads and 7,724 clears             0 of 427,357
12 counters             none, 17,571 reads and 5,910 clears             0 of 325,686
two 32-bit counters     none, 17,574 reads, 6,093 clears, 20,776 wraps  0 of 323,905
no_bypass               a read of the counter written the cycle before  2,096
                        takes the RAM word
clear_drops_increment   a clear also drops the increment of its own     557
                        cycle
scan_skips              the scan moves on in the access's cycle         11,206
early_value             ``value_valid`` one cycle early                 43,721
======================  ==============================================  =============

At ``96cb136`` ``make regs-test`` passes both variants with 682 checks each
and catches its eight planted faults. ``stray_clear`` now shows mostly in
the rx counters (19 of its 28 mismatches, 8 in the core), so that fault
reaches the pipelined form. ``make regs-spec`` passes with 8,716 checks in A
and 8,714 in B and catches both of its planted faults. The bench built from
the sources of ``b31dc51`` gives 8,754 checks in A. The 38 fewer are all in
the sweep of a clear across one increment, which keeps its 75 and 112
points per core and rx block but checks a point only where it falls before
the request or after the acknowledge, and both moved. ``make tb-ci`` passes
all 25 cases, and ``top_A_registers`` reads the same eleven values as in
section "Checks of the integration".

Timing placed alone
~~~~~~~~~~~~~~~~~~~

``make regs-ooc`` passes at ``96cb136``. The rx block was also routed with
seeds 1 to 3 (``--seed``) on the netlist of the same run at ``b17f1ee``,
whose rx block ``96cb136`` leaves as it is, and the figures before come
from the same commands on the sources of ``b31dc51``:

==============================  ====================  ====================
Run                             ``b31dc51``           ``96cb136``
==============================  ====================  ====================
rx_regs, ``make regs-ooc``      130.94 MHz            216.78 MHz
rx_regs, seed 1                 133.53 MHz            212.40 MHz
rx_regs, seed 2                 134.01 MHz            227.84 MHz
rx_regs, seed 3                 131.20 MHz            216.64 MHz
rx_regs LUT4 sites              650                   699
rx_regs flip-flops              203                   486
rx_regs RAM slices              32                    32
core_regs, ``make regs-ooc``    132.28 MHz            169.72 MHz
core_regs LUT4 sites            756                   787
core_regs flip-flops            336                   509
lane_counts, seed 1             110 LUT4 sites,       110 LUT4 sites,
                                113 flip-flops,       173 flip-flops,
                                402.4 MHz link RX     404.5 MHz link RX
==============================  ====================  ====================

The rx block's worst paths now run from ``carried`` through the 32-bit
adder, either through the bypass into ``word`` or into the RAM's write data,
4.39 to 4.71 ns with 2.1 to 2.3 ns of logic. None starts at the access. The
path from ``access`` to ``start`` has one LUT, and ``start``, the widest net
the access drives (the take and ring multiplexers and the indices, 67
slices), arrives within 1.70 ns in the seed 1 run with detailed net timing,
so we added no copies of it. The core block's worst path now runs from the
captured address into its registered read data, 5.89 ns. The control side
and the SRAM blocks keep their figures within placement noise (109.35 MHz,
167.62 and 138.24 at ``96cb136``, against 109.35, 171.32 and 152.53 at
``b31dc51``). The SRAM domain takes the direct form unchanged in logic, and
with seeds 1 to 3 it gives 143.43, 146.18 and 142.90 MHz at ``b31dc51`` and
142.80, 141.84 and 143.51 MHz at ``b17f1ee``.

Timing on the whole device
~~~~~~~~~~~~~~~~~~~~~~~~~~

We placed and routed the bring-up image A1 again, first at ``b5fcbc3``
(rx counters pipelined) and then at ``96cb136`` (core counters too), both
with ``make crossings-A1 PNR_OPTIONS=--timing-allow-fail`` and seed 1. A
block's own figure is the latest arrival at any of its register and RAM
inputs, which ``scripts/block_arrival.py build/flow/A1/report.json
left_registers. right_registers. core_registers.`` reads from the detailed
net timing of the report. On the rx block placed alone (seed 1) it gives
4.71 ns, the worst path of that run. The first run's report has no detailed
net timing, so its block figures are the worst paths of the clocks.

=====================  ======================  ======================  ======================
Clock or block         First run               ``b5fcbc3``             ``96cb136``
=====================  ======================  ======================  ======================
``clk_rx_left``        81.65 MHz               126.89 MHz              110.90 MHz
``clk_right``          82.58 MHz               112.46 MHz              112.21 MHz
``left_registers``     12.25 ns                4.94 ns                 5.70 ns
``right_registers``    12.11 ns                5.36 ns                 5.54 ns
``core_registers``     not measured            14.58 ns                16.48 ns
=====================  ======================  ======================  ======================

The rx register blocks stay well inside 6.25 ns on the whole device, at
most 21% above the slowest of their runs placed alone (4.71 ns), and no
longer set either link clock. In the ``b5fcbc3`` run both link clocks were
set by the receive banks' reset and fill logic (7.88 and 8.89 ns), and in
the ``96cb136`` run by the domain reset nets, which cross the die from the
reset synchronisers into the receive banks:

.. code-block:: text

   Source right_counting.rst_link_TRELLIS_FF_Q.Q
   routing  6.79  7.25 Net rst_rx_right (46,88) -> (97,6)
   setup  0.00  8.91 Source rx_right.scan_phase_TRELLIS_FF_Q_1.DI
   Info: 1.08 ns logic, 7.83 ns routing

The source is the last flip-flop of the rx right reset synchroniser, which
yosys names after a port of ``lane_counts``. Both link clocks still miss
120 MHz there, outside the register blocks, and the spread between the two
runs (110.90 and 126.89 MHz on ``clk_rx_left``) comes from placement alone,
because ``96cb136`` changes no logic in the link domains.

The core block does not meet its 12.5 ns period on the whole device. At
``b5fcbc3`` its latest input was a register that yosys names after the
remote end's captured write flag, like the counter pick paths of the rx
blocks in the first run, which led to the change of ``core_regs``. At
``96cb136`` the 48 inputs later than 12.5 ns all sit behind carry chains
next to the gather logic, by their names the saturating adders of the
pending counts, which add the increments from ``core_counts``.
``core_counts`` forms its sums from the engines' count registers without a
register of its own, so these paths most likely start in the engines. The
report gives arrival times but not the start of a path, so this was not
confirmed. The core clock itself is
set by the merger (26.99 ns, 37.06 MHz). The other clocks of the
``96cb136`` run are control 75.84 MHz, SRAM 144.55 and machine 147.95.

``make crossings-A1`` on the ``96cb136`` run reports 2 problems in 22
crossings, both in the accept front end: the path from the control domain
into ``accept_front.rst_machine`` and the one from the machine domain into
``accept_front.sram_clear`` end in registers that the check does not take
for synchronisers. The register blocks' crossings raise no error.

Not run
~~~~~~~

The whole device was routed only for the bring-up image A1 and with one
seed per commit, because the full images do not fit. Hold timing was not
checked. The increments of the core counters were not registered at the
block's input and ``core_counts`` was not pipelined, so the core block's
16.48 ns input paths stay open. The pipelined counters ran only under
Verilator. The interface document's figure for the latency of a remote
access was not changed here.

Not run
-------

The pre-buffer and its writer are not built (section "Integration in the top
level"), so no record has gone from an event to the SRAM, and the copier's
row layout is still this design's own choice. The flushed-events counter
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

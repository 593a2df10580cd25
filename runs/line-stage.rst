Line stage of the coincidence engine
====================================

The line stage takes the step stage's candidates, keeps the first 128 of an
event in queue order, starts them on its line units by the schedule of the
specification (section Line units and their schedule) and runs the line test
on the stereo bit arrays (section Line test) with the seed cost, bucket and
seed word. It replaces the compact line unit prototype, whose unit took 13
cycles, one candidate with two side combinations at a time, 4,124 LUT4 sites
and reached 118.8 MHz (A) out of context at commit ``9bedfe1``. The stage is
``engine_lines`` with ``engine_line_unit`` and ``engine_line_window``. It reads
the three stereo layers (``engine_bitline_layer`` with ``UNITS = L``) through
their bin arrays and slot read ports.

Design
------

A candidate arriving in line cycle ``c`` has queue cycle ``c``, and up to
``P`` arrive per cycle in lane order. Lane ``i`` gets queue index ``count``
plus the number of valid lanes below it. The first 128 go into ``P`` banks of
LUT RAM by index modulo ``P``, and the rest are counted as queue overflow. The
choice for line cycle ``t`` is made in cycle ``t - 1``: unit ``u`` takes the
entry ``head + u`` when it is waiting and exists by the end of that cycle,
from its bank when it was written earlier and straight from its lane when it
arrives in that cycle. Units therefore start in lane and queue order, lower
unit first, and a seed leaves its unit exactly ``LINE_LATENCY`` cycles after
its start (6 here, 7 since the section Seventh stage). Candidates still
waiting after cycle 39 are counted as line overflow, and ``done`` comes one
cycle after the last possible seed (line cycle 46, now 47), with both counts.

The unit is a six-stage pipeline behind the choice:

=====  =====================================================================
Stage  Work
=====  =====================================================================
t - 1  choice of the entry; first partial sums of the predictions
t      ``Q_s + 1024 = (256*p2' + G_s*K + H_s*R) >>> 8`` as a carry-save sum and
       one carry chain; window steps of 128 and 64 bins
t + 1  window steps of 32 to 1 bin (windows of 65, 61 and 63 bins); the six
       coincidence classes ``(|dj3|, |dj1|)`` for every ``j``
t + 2  best class and its hits
t + 3  index of the lowest hit and the near sides of layers 5 and 1 there, each
       the carry out of a chain; the three slot reads
t + 4  both slots of each bin decoded side by side (place in the bin,
       products with 21, 62 and 41, cost tables)
t + 5  ``M``, ``E12`` and ``E23`` bounds as signs of sums, ``16*cost`` for each
       pair of signs, bucket, quality and seed word
=====  =====================================================================

``Q_s + 1024`` lies in 414 to 3682, so its bits 11:4 are the bin plus 64 and
select the window without a further addition. ``G_s`` is 13 plus 0 or +-128,
which lets the three layers share their ``13*K`` terms. ``E12`` and ``E23``
do not depend on ``j``, because it cancels, so only the places of the three
solutions in their bins come from the slots. We form the cost as
``16*cost = 16*r_cost + 32*|E23| + |M|`` for each of the four sign pairs of
``E23`` and ``M`` and let the signs pick one, which keeps one carry chain in
the last stage.

Test
----

``make lines-test`` writes the vectors with ``tests/lines/write_vectors.py``
into ``build/lines/cases``, builds a Verilator bench per variant
(``tests/lines/tb_lines.sv`` with the three stereo layers, engine number 2)
and replays each case. The writer forms the stage's results from the model's
``schedule_line_units``, ``bit_arrays`` and ``line_test`` as ``run_engine``
applies them and checks, for every generated event, that ``run_engine`` stores
the same first seeds and counts. The bench drives the stereo writes into one
bin space while the previous event runs on another, pulses ``start`` every 48
cycles, drives each candidate in its queue cycle on a lane of its own, and
compares every seed (bucket, six hit IDs, seed word) in the cycle and on the
unit the model gives it, no seed beyond them, and both counts with ``done``.

At commit ``ed4bfec`` every case passes:

======================  ======  ==========  =====  ==============================
Case                    Events  Candidates  Seeds  Events with overflow
======================  ======  ==========  =====  ==============================
``lines_A_nominal``     160     3,806       1,472  9 (line)
``lines_A_dense``       60      2,327       518    9 (line)
``lines_A_crowded``     24      2,600       349    24 (8 of them also queue)
``lines_A_edges``       60      1,144       233    0
``lines_B_nominal``     160     11,674      3,511  32
``lines_B_dense``       60      6,595       1,372  26
``lines_B_crowded``     24      5,159       673    22
``lines_B_edges``       60      1,182       225    0
======================  ======  ==========  =====  ==============================

The crowded cases add random candidates to dense events, filling the lanes
from cycle 3 or from cycle 20 on, so that the queue overflows and, in A, the
two units cannot start all 128. The edge cases crowd the ends of the stereo
slices with hits at the bin borders of ``d``, leave layers empty and keep
random candidates that reach a rare path; half of them take ``|K|`` up to
1008, which variant A's circle test never passes but the stage accepts, so
that A reaches the slice ends too. Every path is reached at least 10 times
(``j`` of -30 and +30, ``dj3`` and ``dj1`` of each sign, first and last cell
of a slice, ``d = 0``, slot 1, minus side, a coincidence that fails the
bounds, an empty layer). ``tests/lines/selftest.sh`` then feeds the variant A
bench a changed stereo ID, seed word bit, bucket, start cycle and unit, both
counts, a seed left out, a ``K`` of 1009, an unparsed line, a missing
``END``, the other variant's vectors and a missing file, and all 13 are
caught.

Size
----

``make lines-size`` synthesizes the stage of each variant alone, one unit of
each and the stage of A with its parts kept apart (``read_slang``,
``synth_ecp5 -nowidelut``). Sites are LUT4 plus two per CCU2C and six per
DPR16X4. At commit ``ed4bfec``:

==========================  ======  =====  ======  ======  =====  ======
Part                        LUT4    CCU2C  DPR     Sites   FF     DP16KD
==========================  ======  =====  ======  ======  =====  ======
line stage, A (2 units)     10,060  653    112     12,038  4,643  0
line stage, B (4 units)     22,622  1,282  112     25,858  8,545  0
line unit alone, A          4,156   305    0       4,766   1,890  0
line unit alone, B          4,219   314    0       4,847   1,925  0
==========================  ======  =====  ======  ======  =====  ======

No part uses a MULT18X18D. With the hierarchy kept, the stage of A splits into
2,495 sites for the queue and schedule (1,729 LUT4, 47 CCU2C and the 112
DPR16X4 of the queue), and per unit 2,618 sites of unit logic and 876, 832
and 854 for the windows of layers 1, 3 and 5 (5,180 per unit, against 4,766
for the unit synthesized flat). Placed with its three stereo layers for the
timing runs, the stage of A takes 15,320 sites (12,118 LUT4, 653 CCU2C, 316
DPR16X4), 5,410 FF and 6 DP16KD, and that of B 29,273 sites (table in the
section Timing).

The unit of A misses the aim of 3,000 sites by about 1,800 and is larger than
the prototype's 4,124. Its three windows alone take about 2,560 (eight levels
of 2-to-1 selection over 61 to 65 bins, registered after the steps of 128
and 64 bins). The carry-save predictions, the slot decode of both slots, the
four cost sums and the carry chains of the lowest-hit search, all added to
bring the unit down to six cycles, take most of the rest. The first six-cycle
unit of ``9fab807`` took 4,145 sites alone. The queue of A takes 672 sites of
LUT RAM and about 1,500 LUT4 for the lane-to-bank selection, the choice of
the units and the depth selection of 32-entry banks. The stage of A alone is
larger than the engine's budget of about 10,000 sites.

Two cheaper window structures were measured by hand from the working tree
and not kept. A window of 65 bins with the steps of 128 to 16 bins in LUTs and
the fine step of 0 to 15 bins done by five MULT18X18D (an 18-bit chunk times
``2^(15 - lo)``, the two products of each output bit ORed) takes 536 LUT4 and
5 multipliers against 780 LUT4, but the path through the multiplier reached
only 90.2 MHz as one stage, and the six-cycle budget has no stage to spare
for it; two units of A would also take 30 of the device's 156 multipliers per
engine. A coarse step by LUT RAM addressing needs the arrays copied into the
RAM, which takes 16 writes per layer, while the arrays are final only about
two cycles before the first window is read.

Timing
------

``make lines-ooc`` places the stage with its three stereo layers
(``tests/lines/tb_lines.sv``, which holds the space under test in a register,
as the engine does) with nextpnr-ecp5 ``--85k --package CABGA554 --speed 7
--out-of-context --placer static --freq 107``, for both variants. Neither
meets 107 MHz, and neither reaches the 80 MHz core clock. At commit
``ed4bfec``:

=======  ======  =====  ======  ======  =====  ======  ==========
Variant  LUT4    CCU2C  DPR     Sites   FF     DP16KD  Fmax (MHz)
=======  ======  =====  ======  ======  =====  ======  ==========
A        12,118  653    316     15,320  5,410  6       67.5
B        24,813  1,282  316     29,273  9,324  12      59.4
=======  ======  =====  ======  ======  =====  ======  ==========

::

    Info: Max frequency for clock 'clk': 67.53 MHz (FAIL at 107.00 MHz)
     0.46  unit 1, s3_hits (register)
     4.44  lowest hit (carry chain)
     8.31  index bit (OR of the lowest hit's one-hot)
    11.67  slot read cell (carry chain, base - index)
    14.69  layer 1 slot store, read-during-write compare of the address
    14.81  layer 1 slot store, bypass register (setup)

The worst path of both variants runs from the best class's hits through the
lowest-hit search and the cell subtraction into the layer's slot store, where
the read address meets the store's read-during-write compare before a
register. In B it runs the same way to 16.85 ns, with 4.6 ns of routing
from the index to the subtraction. In the unit placed alone the same stage
ends at the block RAM's address and is about 3 ns shorter. The figures above
include the three layers (68 DPR16X4 each and one DP16KD per unit).

The steps, each placed with the same options (variant A, one placement each):

=========================================================  =======  =====  =====
Change                                                     Commit   A      B
=========================================================  =======  =====  =====
first build, the units' choice through the banks' write    9fab807  57.7   not run
data, prediction sums of one stage
line-cycle flags and queue counts registered ahead, a      4a69587  61.2   61.3
fresh candidate straight from its lane, carry-save last
stage
coarse window steps with the prediction, classes with the  ce2e45a  66.7   not run
fine steps, carry chains for the lowest hit, its index
bits and near sides, queue read rows registered ahead
slot products per slot, picked in the last stage; queue    27df3bf  71.6   59.0
flags from small counts
take count from a table, one carry chain for the flags     9532d4a  71.8   not run
accepted count from the popcount of the arrivals           8573f60  69.7   60.9
index bits from one chain and an OR each (236 sites less   ed4bfec  67.5   59.4
per unit)
=========================================================  =======  =====  =====

The last three rows of A lie within 4.3 MHz of each other. The last step was
kept for its size, and no second placement was run to tell how much of the
difference is placement. ``f38474f`` was not placed as a commit.

Parts of the unit were also placed alone by hand from the working tree:
one window of eight levels reached 120.0 MHz, the prediction by ripple-carry
sums in one stage 79.3 MHz and by carry-save sums 168.4 MHz, a DP16KD read
into two LUT levels 134.0 MHz with 4.85 ns from the clock to the data, and
the unit alone 84.0 to 91.2 MHz at the later steps. In the placed stage the
routes between the queue, the units and the layers' block RAM add 1 to 2 ns
per hop, and the slot read address passes through the layer's read-during-write
compare before its register, so the unit alone overstates the stage by 15 to
20 MHz. No multicycle or false path is used.

Not done
--------

The stage misses 107 MHz in both variants and the 80 MHz core clock too, and
the unit of A misses 3,000 sites, as above. In six cycles every stage of the
unit alone already takes 10 to 12 ns, so a further gain needs a seventh cycle
(the slot read alone takes 4.85 ns of the stage after it) or a cheaper
search. ``STEP_EXTRA + LINE_LATENCY`` is 8,
the limit. The queue could move to block RAM (8 DP16KD in A, 16 in B) if its
read is issued two cycles ahead with a second bypass, which would save about
900 sites in A; it was not built. The stage was not placed inside an engine,
hold time was not analysed, and every figure is a single placement. The bins
and slots are not cleared by reset, so a space must be opened before it is
tested, and nothing in the RTL checks that the space under test stays fixed
while its candidates are in the units. Arrivals outside line cycles 0 to 39
are ignored, and the bench never drives one.

Queue flags and search stage
----------------------------

The commits ``3fe4791``, ``6ba3394`` and ``c4cc7a4`` rework the paths that the
placed runs above named. ``LINE_LATENCY`` stays 6, and the stage gives the same
seeds in the same cycles on the same units: ``make lines-test`` passes all
eight cases at each of the three commits, and the self-test still catches all
13 faults. At ``c4cc7a4`` ``make engine-test`` passes all 40 engine files with
every result at test cycle 49, the limit, as before, and ``make core-engine``
matches all 50 transmit records of each variant with the model.

The queue no longer forms ``waiting`` and ``room`` with a carry chain behind
the lanes' valid bits. We keep ``waiting - k`` for ``k`` from 0 to ``L`` and
``room - k`` for ``k`` from 0 to ``P`` in registers, so that the flags
``waiting >= k`` and ``room >= k`` are sign bits, and we form the accepted
count as a threshold code (``arrived >= k`` and ``room >= k``). Unit ``u``
takes an entry when ``waiting >= w`` and ``accepted >= u + 1 - w`` for some
``w``, and bank ``b`` is written when more than ``(b - count) mod P``
candidates are accepted. The dropped count is summed a cycle late, and the
queue overflow taken after cycle 39 adds the last cycle's share itself.

In the unit, ``r_cost`` is formed a stage after the choice, and ``-128*K``
enters the prediction as a complement whose carry goes into the free low bit
of the last carry vector, so the choice's stage keeps fewer carry chains. The
OR of each class is built on kept ORs of four positions. The lowest hit is
searched in two halves of 32 positions, and the lower half wins when it has a
hit. The near and far bases of layers 5 and 1 are picked by the registered
class while the search runs, and the found flag is taken from the best
class's hits a stage later. In the read stage the bin's own slot picks its
place, and the last stage forms the three products as tables of the 4-bit
place, which replaces the 32 tables of both slots. All sums use the
prediction's carry-save adders, and synthesis keeps only the low bits that
each result needs.

Size from ``make lines-size`` (``read_slang``, ``synth_ecp5 -nowidelut``),
before at ``9129f2d`` (variant B at ``ed4bfec``, whose line stage RTL differs
only in comments and unused package constants; variant A gives the same
figures at both)
and after at ``c4cc7a4``:

==========================  =======  ======  =====  ======  ======  =====
Part                        Commit   LUT4    CCU2C  DPR     Sites   FF
==========================  =======  ======  =====  ======  ======  =====
line stage, A (2 units)     before   10,060  653    112     12,038  4,643
line stage, A (2 units)     after    10,038  647    112     12,004  4,432
line stage, B (4 units)     before   22,622  1,282  112     25,858  8,545
line stage, B (4 units)     after    21,943  1,306  112     25,227  8,106
line unit alone, A          before   4,156   305    0       4,766   1,890
line unit alone, A          after    4,096   297    0       4,690   1,767
line unit alone, B          before   4,219   314    0       4,847   1,925
line unit alone, B          after    4,175   307    0       4,789   1,797
==========================  =======  ======  =====  ======  ======  =====

With the hierarchy kept, the stage of A now splits into 2,543 sites for the
queue and schedule (2,495 before) and per unit 2,457 sites of unit logic
(2,618) and the same 876, 832 and 854 for the windows of layers 1, 3 and 5.
No part uses a DP16KD or a MULT18X18D.

Placed alone with ``make lines-ooc`` (the options of the section Timing, one
placement each). The last column comes from the same flow with the layer's
slot store marked ``(* no_rw_check *)`` in a copy outside the tree, which
removes the read-during-write bypass that yosys adds and shows the paths of
the stage's own files:

=======  ======  ==================  ==================  ==================
Variant  Commit  Sites, FF placed    Fmax, layer as is   Fmax, no bypass
=======  ======  ==================  ==================  ==================
A        before  15,318, 5,410       66.4 MHz            69.2 MHz
A        after   14,986, 5,199       74.1 MHz            72.3 MHz
B        before  29,346, 9,324       57.5 MHz            64.8 MHz
B        after   28,714, 8,885       64.0 MHz            70.5 MHz
=======  ======  ==================  ==================  ==================

The sites and flip-flops are those of the runs with the layer as committed,
three stereo layers included (316 DPR16X4 and 6 DP16KD in A, 12 in B). The
runs before the rework were made at ``9129f2d`` with the same scripts. Two
placements of the same netlist differ by a few MHz, so the A figures after
the rework (74.1 and 72.3 MHz) bound the stage's own paths from both sides.

Each attempt, variant A:

=======  ======  =====  =====  ===  ======  ======  ========  ==================================
Commit   LUT4    CCU2C  FF     DPR  DP16KD  Sites   Fmax      Worst path
=======  ======  =====  =====  ===  ======  ======  ========  ==================================
9129f2d  10,060  653    4,643  112  0       12,038  66.4      search to slot store bypass
9129f2d  10,060  653    4,643  112  0       12,038  69.2 (1)  search to slot store address
3fe4791  10,029  643    4,438  112  0       11,987  70.7 (1)  search to slot store address
6ba3394  10,167  647    4,376  112  0       12,133  --        not placed
c4cc7a4  10,038  647    4,432  112  0       12,004  74.1      search to slot store bypass
c4cc7a4  10,038  647    4,432  112  0       12,004  72.3 (1)  search to slot store address
=======  ======  =====  =====  ===  ======  ======  ========  ==================================

The cell counts are those of the stage synthesized alone, and each Fmax comes
from one placement with its three layers; (1) marks the runs with the slot
store marked ``no_rw_check``. Three structures were synthesized from the
working tree and dropped before a commit: the search in four groups of 16
positions, each with its own bin sums, which came out deeper than the two
halves (unit of A 4,845 sites); the class chosen by a one-hot AND-OR instead
of the class number, no shallower after synthesis; and the products of both
slots registered next to the place, no faster in the read stage.

Worst path of variant A at ``c4cc7a4`` with the layer as committed, from
``make lines-ooc``:

::

    ERROR: Max frequency for clock 'clk': 74.08 MHz (FAIL at 107.00 MHz)
     0.46  unit 0, s3_hits (register)
     4.84  lowest hit of the lower half (carry chain), any hit of the lower half
     8.71  position (index bits of the lowest hit, half chosen)
    10.87  bin sum (carry chain), placed next to the slot store
    12.37  layer 3 slot store, read-during-write compare of the address
    13.50  layer 3 slot store, bypass register (setup)

B ends the same way at 15.63 ns, with 4.3 ns of routing from the position to
the bin sum.

With the bypass removed the path ends at the block RAM's address:

::

    ERROR: Max frequency for clock 'clk': 72.28 MHz (FAIL at 107.00 MHz)
     0.46  unit 1, s3_hits (register)
     8.99  position
    12.29  bin sum (carry chain), 3.3 ns of routing after the position
    13.84  layer 1 slot store, address (setup)

B (70.5 MHz) ends at the address of a layer 5 slot store at 14.19 ns, with
3.7 ns of routing from the position to the bin sum.

The worst path of both variants still runs from the best class's hits through
the lowest-hit search and the bin sum into the slot store's address. About 3.5
to 4 ns of it is routing from the unit to the block RAM column, where the
placer puts the bin sum next to the memory. The stage goes from 66.4 to 74.1
MHz in A and from 57.5 to 64.0 MHz in B, so it is still below the 80 MHz core
clock and well below 107 MHz.

At 107 MHz a stage has about 9.3 ns. The search stage alone needs 8.1 to 9.0
ns of logic before its 3.3 to 4.3 ns route to the block RAM, and the stages
before it are about as deep: the section Timing found 10 to 12 ns for every
stage of the unit placed alone, and this pass moved work between the stages
without taking much of it away. A seventh stage would relieve one stage, not
all of them, so it does not reach 107 MHz by itself, and we did not change
``LINE_LATENCY``. A shallower search is needed, for example windows cut once
per step and shared by its candidates (design review case 27), or a slot read
that does not wait for the search.

The stage of A stays near 12,000 LUT4 sites, against the aim of 8,000. The
three windows of a unit take 2,562 sites (876, 832 and 854), so the windows of
A's two units alone are 5,124, and the queue with its LUT RAM is 2,500 to
2,550. Two window structures were tried and dropped: 4:1 selections of two
LUT4 each with the first LUT kept, which yosys mapped to 1,483 LUT4 for a
window of 61 bins against 833, and, from the earlier section Size, the fine
step in MULT18X18D blocks. The product tables now take four inputs, but the
unit logic fell only from 2,618 to 2,457 sites, because the carry-save sums
and sign tests of the last stage are unchanged. The constant products of
the prediction were not moved to MULT18X18D blocks: six per unit would take 48
of the device's 156 in A and 96 in B, and a multiplier in the prediction's
stage, which already holds two window levels, would lengthen it (the
multiplier stage of the section Size reached 90.2 MHz on its own).

Not run at this pass: a second placement of any variant, a placement of the
stage inside an engine, and hold analysis. The estimate that a seventh stage would not suffice rests on the
placed paths of single stages, not on a build with seven.

Seventh stage
-------------

The line units are now one cycle deeper, and the cycle sits where the previous
section found the worst path. The lowest-hit search, with the near sides of
layers 5 and 1 and the near and far bases that the class picks, ends in a
register, and the bin sums that address the three slot stores follow in the
next cycle (``1f51717``). ``LINE_LATENCY`` is 7. The stage gives the same
seeds on the same units with the same counts, one cycle later.

=====  =====================================================================
Stage  Work
=====  =====================================================================
t - 1  choice of the entry; first partial sums of the predictions
t      ``Q_s + 1024`` as a carry-save sum and one carry chain; window steps
       of 128 and 64 bins
t + 1  window steps of 32 to 1 bin; the six coincidence classes
t + 2  best class and its hits
t + 3  index of the lowest hit and the near sides of layers 5 and 1 there;
       near and far bases picked by the class
t + 4  bin sums and the three slot reads
t + 5  the place in the bin from the bin's own slot
t + 6  bounds, cost, bucket, quality and seed word
=====  =====================================================================

Schedule
~~~~~~~~

The test start comes at core cycle 73 and the line start two cycles later
(``STEP_EXTRA``), so line cycle ``c`` is core cycle ``76 + c``. A candidate
started in line cycle 39 (core 115) leaves as a seed in line cycle 46, the
stage's ``done`` comes in line cycle 47 (core 123), and the seed store hands
the event to the merger in core cycle 124, test cycle 50, where it was 123
before. The merge then starts at core cycle 125 and runs
``min(24, 149 - 125) = 24`` pairs, so its last check stays at 151 and the
record at 152. The schedule has no further cycle to give: a start at 126
would lose a pair.

The next event's line start comes 48 cycles after this one's, at core cycle
123, which is now the cycle of ``done``. The stage itself handles this, and
the line stage bench now allows ``done`` up to line cycle 47 (it stopped at
46 before); built with a latency of 8 it stops with "a line phase does not
fit in 48 cycles". The seed store also takes the close of one event and the
open of the next in the same cycle, because it publishes its registered
state. The engine, however, read the event's bin and middle overflow counts
at ``done`` through ``line_space``, which in the line start cycle already
names the next event's space. It now reads them from the held space
(``5ce1ba2``). The last slot read of an event is addressed in line cycle 43
(core 119), well before its space is reused.

Timing
~~~~~~

``make lines-ooc`` now takes ``LINES_SEEDS`` (1 2 3 by default) and places
both variants with each seed, with the options of the section Timing. The
figures before are from the same scripts on ``050765c``, whose layer no
longer adds the read-during-write bypass. Sites and flip-flops are those of
the synthesized stage with its three stereo layers (316 DPR16X4, 6 DP16KD in
A and 12 in B):

=======  =======  ======  =====  ======  ======  ======
Variant  Commit   Sites   FF     Seed 1  Seed 2  Seed 3
=======  =======  ======  =====  ======  ======  ======
A        050765c  13,931  4,893  75.9    73.5    71.2
A        1f51717  13,888  5,119  81.4    84.9    85.0
B        050765c  26,959  8,567  66.3    68.7    67.3
B        eacf949  27,148  9,023  74.2    71.5    69.7
=======  =======  ======  =====  ======  ======  ======

The Fmax figures are in MHz against the target of 107. ``eacf949`` has the
line stage RTL of ``1f51717``. The stage of A is 43 LUT4 smaller than before
and B 189 LUT4 larger (0.7% of its sites), and the extra stage adds 226
flip-flops in A and 456 in B.

Every placement of A now ends in the prediction stage, in the window's coarse
register:

::

    ERROR: Max frequency for clock 'clk': 81.37 MHz (FAIL at 107.00 MHz)
     0.46  unit 1, e_r[1] (register)
     1.70  carry-save logic
     4.57  a low sum bit of another layer's carry chain
     6.43  carry-save logic
     8.78  carry chain, start bits 7:6 of the window
    11.19  window step of 128 bins, after 2.2 ns of routing
    12.28  window step of 64 bins, coarse register (setup)

With seeds 2 and 3 the same stage takes 11.8 ns, with four LUT levels of
carry-save logic, 2.7 to 3.6 ns of routing to the chain and 1.7 to 2.9 ns
from the chain to the first window step, whose start bits each drive about
190 LUTs per window. In B the same stage is the worst with seed 1 (13.5 ns,
3.6 ns of routing from the chain to the window step). With seeds 2 and 3 it
is the choice in ``engine_lines``, 14.0 and 14.3 ns from the ``accepting``
flag through the bank write selection, the lane choice and the unit's
candidate into the carry chain of the first partial sum. The search no longer
appears in the worst paths. In the placements before it reached the position
at 8.6 ns, so its stage now has about 0.7 ns to spare at 107 MHz.

With seed 1 the mapper takes a low sum bit of one layer's carry chain into
another layer's sum, which puts two chains in series. Keeping the carry-save
pairs as signals (``bc44c4d``) prevents that and gave 90.0 MHz with seed 1,
but 81.9 and 78.9 MHz with seeds 2 and 3, where five LUT levels of carry-save
logic and 3.3 to 4.0 ns of routing come before the chain. In B it gave 75.1,
76.4 and 73.8 MHz, against 74.2, 71.5 and 69.7 without, for 147 more LUT4.
``eacf949`` takes it back, because with it the worst seed of A falls below
the 80 MHz core clock. A second run of the same netlist and seed gave the same
figures, so the spread between seeds comes from the placement and not from
the run.

Three further changes were placed with seed 1 of A from the working tree and
dropped:

==========================================================  ======  ===========================
Change                                                      Fmax    Worst path
==========================================================  ======  ===========================
R terms and ``13 K`` summed in the choice stage, so that    80.7    choice stage, 12.4 ns
the predictions need one carry-save level
every carry-save level of the predictions kept              83.2    prediction, 4.4 ns of
                                                                    routing before the chain
the 64-bin window step moved behind the register            79.7    fine steps and classes,
                                                                    12.6 ns
==========================================================  ======  ===========================

The stage of A reaches 81.4 to 85.0 MHz, above 71 to 76 before and above the
80 MHz core clock with every seed, but well short of 107 MHz. B reaches 69.7
to 74.2 MHz (66.3 to 68.7 before). The seventh stage relieved the search, as
the previous section expected, and the prediction and choice stages now limit
the stage at 11.8 to 14.3 ns. We see two ways on. The products of ``R`` and
``K`` could be formed as each candidate arrives and kept in the queue, so that
neither the choice nor the prediction carries more than one level of
carry-save logic, at the cost of wider queue entries and an adder per lane.
The window's coarse step could also move behind the register if the classes
moved to the stage of the best class, which in turn needs the search to give
up its index encoding to the bin sum stage, which has time to spare.

Tests at ``eacf949``: ``make lines-test`` passes all eight cases at a latency
of 7 cycles and its self-test catches all 13 faults. ``make engine-test``
passes all 40 engine files with every result at test cycle 50, the new limit,
``make core-engine`` matches all 50 transmit records of each variant with the
model, ``make tb-ci`` passes all 25 cases and ``make top-lint`` passes.
``make engine-selftest`` misses none of its faults, with its result at the
limit moved to test cycle 50 and its late result to 51. Built from
``1f51717``, without the count fix, the engine bench fails the nominal, dense
and limits files of engine 0 of A on the counts of the wrong space (for
example "event 4: count bin 12 expected 10").

Not run at this pass: hold analysis, a placement of the stage inside an
engine, the engine's out-of-context run and whole-design synthesis. The core
stand-in engine (``make core-standin``) still reports at core cycle 123, the
earlier limit, and was not changed. No multicycle or false path is used.

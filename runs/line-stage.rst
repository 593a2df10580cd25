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
unit first, and a seed leaves its unit exactly ``LINE_LATENCY = 6`` cycles
after its start. Candidates still waiting after cycle 39 are counted as line
overflow, and ``done`` comes in line cycle 46, one cycle after the last
possible seed, with both counts.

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

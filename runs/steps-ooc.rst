Step stage out-of-context size and timing
=========================================

The step stage (``engine_steps``) takes the circle steps of one event from
the middle list and the axial bit arrays of layers 0 and 4, examines one step
per cycle, hands each step with pairs to the lowest free step lane and tests
every pair exactly on the drift distances from the slot stores. This record
gives its size and speed placed alone, in both variants, and those of the
axial bin layer that feeds it. At ``cbb9892`` variant A reached 95.0 MHz
against 107 and B 77.5 MHz, and A took 9,128 LUT4 sites against an aim of
6,000. At ``c6b33bc`` A reached 97.7 MHz with 9,244 sites and B 77.2 MHz
(section "Second round"). At ``896e877`` A meets 107 MHz with seeds 1 to 3
(108.1 to 112.8 MHz) in 9,109 sites, and B reaches 88.8 to 92.8 MHz
(section "Third round").

Structure
---------

A step passes three registered stages before it is examined. Stage 0 reads
the middle list and cuts the 13 (A) or 17 (B) cells around the middle cell
out of both arrays with a log shifter on whole cells. Stage 1 reverses the
outer window, shifts it by the step's lowest bin sum ``lo`` and marks the
inner solutions that have a partner in the band of bin sums. The band's OR is
formed before the shift because it does not depend on it. Stage 2 finds the
slot and outer bits and the index of the first inner bin with a partner, the
second bin (two carry chains) and the block of eight bins that holds the
third. The examination in stage 3 forms the pairs of the first two bins and
the index of the third, and loads the step into the lowest free lane.

A lane holds the pair under test, the rest of the pairs of its inner bin,
the next bin with all its pairs, the index and the block of eight bins of the
bin after it, and the mask of the bins after that with the block of its lowest
bin. A bin with a single pair therefore costs one cycle, as the specification
requires, and each bin's pairs are picked in two cycles: its block and index
from the mask when it becomes the bin after next, and the bin within the block
when it becomes the next. The lane's cell addresses leave through one adder
after the pair register.

The circle test uses ``4*(ci + co - 2W) = lo + n - q1 - q3``, where ``q1``
and ``q3`` are the bins' places in their cells and ``n`` the outer bin's place
in the band. ``R``, ``K`` and ``K + 3R`` are then a part per step, a part per
inner bin and ``t = n - q3`` per pair. The pair's part is added while the slot
stores are read, and the drift distances are added in the next cycle, which
gives ``R``, ``K`` and ``K + 3R`` in full for the limits and the candidate. A
minus-side drift distance enters as its complement, and the missing 1 sits in
the inner bin's part.

A pair tested in logical cycle ``t`` leaves as a candidate in cycle
``P0 + t + 5``, so ``STEP_EXTRA`` stays 2. The first step's middle entry is
read in the ``start`` cycle, so the middle list must be valid from then on, as
``middle_count`` is. ``done`` comes in ``P0 + 41``, one cycle after the last
possible candidate, with the unfinished count.

Test
----

``make steps-test`` writes the vectors with ``tests/steps/write_vectors.py``
from the model (``circle_steps``, ``schedule_steps`` and ``circle_pairs`` of
``seeder.engine``, which the writer checks against each other) and replays
them on a Verilator model per variant, one event every 48 cycles. Every
candidate is compared in cycle, lane and every field, and so are the
unfinished count and the ``done`` cycle. The stage checks in simulation that
every copied enable flag, busy flag and mask equals its original, and
``tests/steps/copycheck.sh`` (part of ``make steps-test``) plants a one-cycle
difference in each of the five kinds of copy in a copy of the stage and
expects the check to stop the run. The slot stores answer one cycle
after the address, and empty slots, unread middle entries and the bins
between tests hold random values.

===========  ======  =====  =======  ==========  ==========
Case         Events  Steps  Pairs    Candidates  Unfinished
===========  ======  =====  =======  ==========  ==========
A nominal    160     1942   6607     4098        28
A noisy      60      1040   5000     2711        74
A dense      40      1280   71715    3523        1224
A crowded    120     2072   18781    4979        576
B nominal    160     1930   18666    10796       156
B noisy      60      1038   14852    7004        238
B dense      40      1280   176411   6044        1243
B crowded    120     2194   102772   7837        1346
===========  ======  =====  =======  ==========  ==========

At commit ``ee19f0f`` every case passes with no
mismatch, and the testbench rejects each of ten broken vector files (a
changed ID, ``K``, lane or cycle, a dropped candidate, a wrong unfinished
count, a bad line, no ``END``, the other variant, a missing file).

``make steps-layer-check`` drives the stereo layer and its copy from commit
``10e8a17`` with the same 200,000 cycles of random writes, opens and reads and
compares every output in every cycle, and compares the axial layer (48 cells,
split slots) with the stereo one and its slot bits with its slot store. It
passes (40,070 writes dropped, 13,065 axial slots checked) and catches a
planted change of the minus-side bin rule in the copy. A swapped slot nibble
in the axial entry was caught by the same bench once by hand.

Size and timing
---------------

``make steps-ooc`` synthesizes each part with ``read_slang`` and
``synth_ecp5 -nowidelut`` and places it alone with ``nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context --placer static --freq 107
--seed 1``. LUT4 sites count a CCU2C as two and a DPR16X4 as six, as
nextpnr's "Total LUT4s" does. The run is at commit ``ee19f0f``.

=========  ======  =====  =======  ==========  =====  ======  =====
Part       LUT4    CCU2C  DPR16X4  LUT4 sites  FF     DP16KD  MHz
=========  ======  =====  =======  ==========  =====  ======  =====
A          7,845   872    0        9,589       4,161  0       100.7
B          18,313  1,807  0        21,927      8,995  0       68.8
layer, A   827     0      99       1,421       213    4       131.2
layer, B   960     0      99       1,554       221    8       137.4
=========  ======  =====  =======  ==========  =====  ======  =====

The layer is ``engine_bitline_layer`` with 48 cells, split slots and four (A)
or eight (B) readers, one DP16KD per reader. Both layers meet 107 MHz, and
the step stage misses it in both variants. The summary ends:

::

    A worst path: 9.93 ns in 61 steps, raw3_0_TRELLIS_FF_Q_13 to pick[1]_TRELLIS_FF_Q_1
    B worst path: 14.53 ns in 21 steps, more[0]_TRELLIS_FF_Q to info2_TRELLIS_FF_Q_53

The worst path of variant A runs from the registered slot and outer bits of
the first bin through their last AND, the first-pair carry chain and encoder
at examination and the lane choice into a lane's pair register (9.93 ns, of
which 6.78 ns is routing). In variant B it runs from a lane's ``more`` flag
through the choice among eight lanes, ``take`` and the pipeline's advance into
the clock enable of the stage registers (14.53 ns, of which 12.2 ns is
routing), because the advance enables more than a thousand flip-flops spread
over 22,000 LUT4 sites.

The same run at ``4de2b4c``, whose logic differs only in fields that stage 0
leaves at zero, gave 98.7 MHz (9,626 sites) in A, 65.5 MHz (21,964 sites) in B
and 149.9 MHz for the layer of B. The layer's logic did not change between the
two runs, so its 149.9 and 137.4 MHz show how far synthesis and placement alone
move a result.

A further change was tried on top of ``4de2b4c`` and not kept: the first
chain's output held as a kept signal, so that the one-hot folds into the
pick. Variant A then reached 98.4 MHz, and its worst path moved to the pick of
the second bin's pairs at examination (10.16 ns).

How it got there
----------------

The first complete version (``01077c0``) synthesized to 9,318 LUT4 and 665
CCU2C in variant A. Cutting the windows with an explicit shifter on whole
cells took 1,024 LUT4 (``595fff8``), and the lanes' bin shifter written the
same way 898 more (``fd634ee``). The timing work after that added registers
and logic back. Each run below is ``tests/steps/ooc.sh A`` at the named
commit, and each change moved the worst path somewhere else.

===========  =======  ==============================================================
Commit       MHz (A)  Worst path
===========  =======  ==============================================================
``4c88313``  74.3     test window compare through the lane choice into the lanes
``78ba522``  85.3     first carry chain, encoder and bin fields of stage 2
``35e6446``  91.3     pair register through four additions to the R limits
``f9c6428``  87.8     lane's remaining bins through chain and encoder to the next index
``f591982``  85.7     second bin's encoder and bin fields at examination
``21a2d99``  81.1     lane choice into the lane's pair shifter
``2977807``  89.7     six-step bin shifter of the lane
``43a3aa7``  91.4     first chain of stage 2 into the one-hot pick
``4de2b4c``  98.7     first chain of stage 2 into the one-hot pick
``ee19f0f``  100.7    first bin's pairs through the first-pair search at examination
===========  =======  ==============================================================

In variant B the first measured run (``78ba522``) reached 53.3 MHz because
synthesis had put ``3R`` on a MULT18X18D in the test path, which ``fbdba50``
replaced by a shift and an add. At ``ba6b78f`` B reached 72.1 MHz, limited by
the lane's seven-step bin shifter, which ``4de2b4c`` split over two cycles.

Open points
-----------

At ``ee19f0f`` the stage missed 107 MHz in both variants, and its size was
three times the aim of about 3,000 sites then set for variant A. Syntheses with parts left out put most of the area in the
window shifters (about 1,500 LUT4 in A), the two one-hot picks of the first
two bins (about 650 LUT4 each) and the lanes (about 1,070 sites each in A at
``78ba522``, from a synthesis with one lane), which all follow from the latency:
the first pair of a step must be addressed four cycles after the middle list
is read, and a lane must be able to start a new inner bin in every cycle.

Up to ``b5c8315`` synthesis kept the lanes' own next state apart from the
examined step's with ``keep`` attributes, because at ``21a2d99`` ABC had
merged the lane choice into four LUT levels of the lane's bin shifter. Since
the lane choice became a few levels deep, they cost area without a gain in
speed and were removed (section "Second round").

Paths from the input ports are not timed out of context. In the engine, the
middle list read (LUT RAM) feeds the window shifter in the same cycle, and the
lane addresses reach the slot store block RAMs through one adder, so both
need checking in place.

Second round
------------

This round aimed at 107 MHz in both variants and at 6,000 LUT4 sites in A,
with the same candidates in the same cycles and lanes, the same unfinished
counts and the same ``done`` cycle. Four commits change the stage:

* ``231a37b``: the examined step's first pair is searched on the first bin's
  outer bits (12 in A, 28 in B) instead of its whole pair mask (32 and 64
  bits). The circle test forms ``R``, ``K`` and ``K + 3R`` in full from the
  drift distances and compares them with the constant limits, instead of
  moving four limits onto the drift sums per pair. The index of the first bin
  (stage 2) and of the third (stage 3) comes from a tree on groups of four
  bins instead of a carry chain and an encoder. The lane choice is written
  flat, and each lane keeps its busy flag in a register of its own.
* ``b5c8315``: the stage registers are split into six groups, and each group
  takes its enable from its own copies of the flags that decide the advance
  (``valid``, ``has``, ``examining`` and the lanes' busy flags). Stage 2
  registers the block of the third bin, found from bin counts saturated at 3,
  so the examination no longer searches for it.
* ``cbb9892``: the ``keep`` attributes on the lanes' own next state and on
  the examined step's fields are removed.
* ``c6b33bc``: the issue counter and the stage-3 flags take copied enables
  too, so no single advance net is left, and the test for a free lane is a
  reduction of the busy flags (``7692839`` before it only renames a
  variable).

Results
~~~~~~~

``make steps-ooc`` at ``cbb9892`` against the same run at ``9129f2d``, whose
step stage is that of ``ee19f0f`` (``tests/steps/ooc.sh``, seed 1). Neither
part uses DPR16X4 or DP16KD.

=======  ========  ======  =====  =====  ==========  =====
Part     Commit    LUT4    CCU2C  FF     LUT4 sites  MHz
=======  ========  ======  =====  =====  ==========  =====
A        9129f2d   7,845   872    4,161  9,589       100.7
A        cbb9892   7,812   658    3,711  9,128       95.0
B        9129f2d   18,313  1,807  8,995  21,927      68.8
B        cbb9892   18,620  1,492  8,765  21,604      77.5
=======  ========  ======  =====  =====  ==========  =====

The axial layers, which did not change, gave 131.2 MHz (A) and 149.9 MHz (B)
in the same run. The summary ends:

::

    A worst path: 10.53 ns in 85 steps, rest3_TRELLIS_FF_Q_9 to remaining[1]_TRELLIS_FF_Q_48
    B worst path: 12.91 ns in 21 steps, busy_TRELLIS_FF_Q_3 to issued_TRELLIS_FF_Q

In A the worst path runs from the registered bins of the examined step from
the third on (``rest3``) through the removal of the lowest bin, the carry
chain that removes the next one and a lane's load multiplexer into its
remaining bins (10.53 ns, of which 6.85 ns is routing). In B it runs from a
lane's busy flag through the flat lane choice (``busy != '1`` took four LUT
levels) and ``take`` into the advance of the issue counter and the middle
list address, which still use the undivided advance (12.91 ns, of which
10.57 ns is routing). The copied enables removed the net that enabled all
stage registers, which was the worst path of B before. A is 461 LUT4 sites
smaller and 5.7 MHz slower, and B is 323 sites smaller and 8.7 MHz faster.

Steps
~~~~~

Each row is ``nextpnr-ecp5`` with the options above on a ``read_slang`` and
``synth_ecp5 -nowidelut`` netlist of the stage file as it stood at that step.
Rows without a commit were measured on the working file and are contained in
the next commit named in this section. DPR16X4 and DP16KD are zero in every
row.

====================================  ======  =====  =====  ======  =====  ===============================================
Step (commit)                         LUT4    CCU2C  FF     Sites   MHz    Worst path
====================================  ======  =====  =====  ======  =====  ===============================================
A, start (``9129f2d``)                7,845   872    4,161  9,589   100.7  first bin's pairs through their carry chain
                                                                           and encoder into a lane's pair register
                                                                           (9.93 ns)
A, first pair on outer bits           7,839   864    4,161  9,567   100.4  first bin's carry chain and encoder into its
                                                                           index in stage 2 (9.96 ns)
A, test in full, index trees          8,102   706    3,953  9,514   99.2   third bin's block search and pick at
                                                                           examination (10.08 ns)
A, enable copies (no block from       8,121   706    3,998  9,533   97.5   the same (10.26 ns)
stage 2)
A, ``b5c8315``                        8,110   702    4,005  9,514   97.2   third bin through two chains into a lane's
                                                                           remaining bins (10.29 ns)
A, no ``keep`` attributes             7,874   658    3,711  9,190   96.7   the same (10.35 ns)
B, start (``9129f2d``)                18,313  1,807  8,995  21,927  68.8   a lane's busy flag through the lane choice
                                                                           into the enable of the stage registers
                                                                           (14.53 ns)
B, enable copies (no block from       18,887  1,495  8,756  21,877  77.5   third bin's block search and pick at
stage 2)                                                                   examination (12.90 ns)
A, ``c6b33bc``                        7,924   660    3,723  9,244   97.7   first bin's outer bits through the lane's
                                                                           busy flag into a copy of it (10.24 ns, 7.57
                                                                           ns routing)
B, ``c6b33bc``                        18,535  1,491  8,785  21,517  77.2   first bin's outer bits through the lane's
                                                                           busy flag into a copy of it (12.96 ns, 9.60
                                                                           ns routing)
====================================  ======  =====  =====  ======  =====  ===============================================

The first change took the first bin's chain off the worst path of A, which
then moved to the next path of about 10 ns. Every later change did the same,
and A stayed between 95.0 and 100.7 MHz. The spread of the placements alone
is of that size (see the layer above), so the round gives no gain in the
speed of A. In B the flat lane choice and the copied enables removed the
enable net that reached over a thousand flip-flops, and B went from 68.8 to
77.5 MHz. With no advance net left at ``c6b33bc``, the worst path of both
variants ends in the copies of the busy flags: a lane's next busy flag now
drives eight flip-flops spread over the stage, and in B routing is three
quarters of the path.

Where the area is
~~~~~~~~~~~~~~~~~

Syntheses of variant A at ``cbb9892`` with the number of lanes set by hand or
a part cut out (synthesis only, LUT4 sites):

============================================  ==========
Synthesis                                     LUT4 sites
============================================  ==========
1 lane                                        6,084
2 lanes                                       7,138
4 lanes                                       9,128
1 lane, windows cut at a fixed place          4,745
1 lane, no shift by ``lo`` in stage 1         5,157
============================================  ==========

A lane therefore takes about 1,000 sites and the front about 5,070, of
which the window cut takes 1,340 and the shift by ``lo`` with the band 930.
The remaining 2,800 were not split further. They hold the searches and picks
of the first four bins in stages 2 and 3, the step's sums and the control.
The test in full saved about 190 sites in A (9,567 before
and 9,373 after it, synthesis only), and the removed ``keep`` attributes 320
sites.

In the engine, ``tests/engine/area.sh A`` (synthesis with the hierarchy kept)
gives the step stage 9,573 LUT4 sites at ``9129f2d`` and 9,205 at ``7692839``
(``cbb9892`` with a signal renamed), and the engine of A 29,920 and 29,552.

============  ======  =====  =====  ==========
Commit        LUT4    CCU2C  FF     LUT4 sites
============  ======  =====  =====  ==========
``9129f2d``   7,829   872    4,161  9,573
``7692839``   7,889   658    3,711  9,205
============  ======  =====  =====  ==========

What limits the stage
~~~~~~~~~~~~~~~~~~~~~

Speed. A lane may start a new inner bin in every cycle, so at the
examination a lane must be loaded with the pairs of the first bin, all pairs
of the second, the block and index of the third and the one-hot of the fourth
with the bins after it. The fourth bin and the rest of the bins are two
lowest-bin searches after the third, which stage 3 runs in series (the worst
path of A at ``cbb9892``), and the third comes after two such searches in
stage 2. Moving either search into an earlier stage puts it in series with
the searches there. Meeting 107 MHz needs a lane that takes the remaining
bins one cycle after the load, with a lane pipeline one bin deeper, or the
fourth bin registered from stage 2 by counts, as done for the block of the
third.

In B the copied enables moved the limit from the enable net to the copies of
the busy flags, which a lane's next state must reach across the stage. The
next step there is to decide the advance and the lane choice one cycle ahead
from registered flags (whether each lane holds at least two more pairs),
which needs the count of pairs of the next bin to be kept with its mask.
After that, each lane's load signal, which enables about 700 flip-flops of
the lane in B, is the next net of that kind.

Area. The aim of 6,000 sites is not reached. The front alone is about 5,070
sites, and most of it follows from cutting two windows of 104 bits out of
the 384-bit arrays and shifting the outer one by ``lo`` for every step. Both
steps of a middle hit cut the same windows, but the second step can follow
the first in the next cycle, so the cut cannot be shared over two cycles.
Reading the two windows from the bin layers by cell address would remove the
window cut (about 1,340 sites in A) from the stage, but it changes the ports
of ``engine_steps`` and of the bin layer and was not done. The lanes keep
copies of the step's masks in flip-flops, which cost no LUT4 sites; a shared
store read by bin block would need one read port per lane and does not save
sites. The lane's own logic (about 1,000 sites) is the pair search of the
current bin, the pick of the next bin by block and within the block, the
search of the bin after next and the sums of the inner bin, all of which a
lane needs each cycle.

Not run
~~~~~~~

Only seed 1 was placed, so the spread of the placements at ``cbb9892`` is not
known. Neither the whole engine nor the image was placed, and the paths of the
stage from its input ports (the middle list read into the window cut) and to
the slot stores are not timed out of context, so they stay unchecked in place.
The engine was synthesized by part in variant A only. The copied enables and
the busy registers repeat state that the rest of the stage also holds; no
assertion checks that the copies agree, and only the candidate comparison of
the tests below would show a difference.

The checks run on this round are ``make steps-test`` at every commit (all
eight cases and the ten broken files of its self-test), ``make engine-test``
(40 files, 0 failed, 16.4 minutes) and ``make core-engine`` (A and B pass,
50 transmit records each) at ``cbb9892`` and again at ``c6b33bc`` (engine-test
40 files, 0 failed; core-engine A and B pass), and ``make steps-layer-check`` at
``7692839``. ``make steps-ooc`` was run at ``cbb9892`` only; the rows of
``c6b33bc`` come from the commands of ``tests/steps/ooc.sh`` run on the file
at that commit. The rest of ``make test`` was not run.

Windows read by address, not kept
---------------------------------

We then built the read by address on a branch that is not merged. The axial
layer kept cell ``c`` in LUT RAM bank ``c mod (2W + 1)``, addressed by space
and row (13 banks of four rows in A, 17 of three in B, 26 and 34 DPR16X4 per
layer instead of 96), a rotator put the banks' words into cell order, and
the step stage took both windows from the layers in the same cycle. Because
a bank has one write port, an opening cleared only row 0 and a sweep cleared
the other rows over the next 28 (A) or 15 (B) cycles. Every test of that
branch passed (``steps-test``, ``steps-layer-check`` with a planted faulty
sweep, ``engine-test``, ``core-engine``, ``lines-test``,
``engine-collision-check``). The engine of A went from 26,433 to 25,979
sites and that of B from 54,068 to 54,027 (``tests/engine/area.sh``),
because the rotator (about 510 LUT4 per layer), the per-bank writes and the
address tables took back most of the 1,359 sites that the stage lost. Placed
with the middle list and the axial layers, the read took 14.5 ns (69.1 MHz)
where the cut took 11.4 ns (88.0 MHz), and the opening no longer cleared its
space in one cycle. We kept the cut.

Third round
-----------

This round aimed at 107 MHz for variant A with seeds 1, 2 and 3, and then at
as high a frequency as possible for B, with the same candidates in the same
cycles and lanes and at most about 3% more LUT4 sites. The round's changes are
in ``896e877``:

* The lane keeps the bins after the one after next as a mask, with the block
  of its lowest bin in a register of its own. When a bin moves up, its index
  and block come from that register, the mask loses its lowest bin within the
  block, and the next block is the same one if it still holds a bin, else the
  lowest block above it. The lane's bin pipeline has no carry chain left, and
  the examination no longer searches for the fourth bin. It hands over the
  mask of the bins after the third, cleared within the third's block from
  stage 2.
* A busy lane always has ``more`` or ``next_valid`` set, so the next ``busy``
  and ``more`` follow from whether the registered rest and next bin hold at
  least two pairs (a tree on groups of four pairs), and at a load from the
  first bin's outer bits. The pair search is off the path into the copies of
  the busy flags.
* A free lane takes the examined step's fields in every cycle. Only
  ``cur_valid``, ``busy``, ``more`` and ``next_valid`` follow the lane choice,
  so the select of several hundred flip-flops per lane is the registered busy
  flag instead of the load signal. An idle lane's fields are never used, but
  they, its cell addresses and the fields of its invalid candidates now change
  in every cycle.
* Stage 2 picks the first bin's slot bits by block: each block of eight finds
  its own lowest bin while the lowest block is found. The mask of stage 2 is
  held three times (the carry chains, the pick and the block counts), and
  ``rest1`` and the second bin's slot bits at the examination are kept
  signals, so that synthesis does not fold the searches into each other.
* The circle test checks ``R + T_R`` and ``K + T_K`` (``K + 3R + T_K`` in B)
  against ``2T`` with a bitwise compare, instead of four compares on carry
  chains. The offset sums are formed from the item and the pair in the cycle
  before.
* The lane's first pair is found on groups of four pairs, without a carry
  chain.

Every search is written as a compare of each bit with the OR of the bits
under it. A running OR over the bits (``seen |= bit``) was mapped as a serial
chain of LUTs, 12 deep in the lane, and that first form reached only 77 MHz
(table below).

Results
~~~~~~~

The synthesis and placement of ``tests/steps/ooc.sh`` with ``--seed`` 1, 2
and 3, on the stage file at ``c33769e`` (whose step stage is that of
``c6b33bc``) and at ``896e877``. Neither part uses DPR16X4 or DP16KD.

=======  ========  ====  ======  =====  =====  ==========  =====
Part     Commit    Seed  LUT4    CCU2C  FF     LUT4 sites  MHz
=======  ========  ====  ======  =====  =====  ==========  =====
A        c33769e   1     7,924   660    3,723  9,244       97.7
A        c33769e   2     7,924   660    3,723  9,244       101.1
A        c33769e   3     7,924   660    3,723  9,244       104.7
A        896e877   1     8,041   534    3,731  9,109       108.1
A        896e877   2     8,041   534    3,731  9,109       108.2
A        896e877   3     8,041   534    3,731  9,109       112.8
B        c33769e   1     18,535  1,491  8,785  21,517      77.2
B        c33769e   2     18,535  1,491  8,785  21,517      76.7
B        c33769e   3     18,535  1,491  8,785  21,517      77.9
B        896e877   1     19,510  1,158  8,521  21,826      89.1
B        896e877   2     19,510  1,158  8,521  21,826      92.8
B        896e877   3     19,510  1,158  8,521  21,826      88.8
=======  ========  ====  ======  =====  =====  ==========  =====

Variant A meets 107 MHz with all three seeds and is 135 LUT4 sites smaller.
B is 11 to 16 MHz faster and 309 sites (1.4%) larger, and still misses. The
summary of the new runs ends:

::

    A seed 1 worst path: 9.25 ns in 23 steps, test_so[2]_TRELLIS_FF_Q to cand_valid_TRELLIS_FF_Q_2
    A seed 2 worst path: 9.25 ns in 25 steps, test_si[0]_TRELLIS_FF_Q to cand_valid_TRELLIS_FF_Q
    A seed 3 worst path: 8.87 ns in 19 steps, out1_any_TRELLIS_FF_Q_51 to any2_TRELLIS_FF_Q_4
    B seed 1 worst path: 11.22 ns in 19 steps, rest[1]_TRELLIS_FF_Q_159 to enables[6].busy_copy_TRELLIS_FF_Q_6
    B seed 2 worst path: 10.77 ns in 53 steps, raw3_0_TRELLIS_FF_Q_3 to pick[1]_TRELLIS_FF_Q_21
    B seed 3 worst path: 11.26 ns in 19 steps, next_pairs[0]_TRELLIS_FF_Q_198 to enables[1].busy_copy_TRELLIS_FF_Q_3

Before the round, the worst path of A ran from the first bin's outer bits
through the load into the copies of the busy flags (seed 1, 10.24 ns), from
the third bin's mask through the two chains into a lane's one-hot (seed 2,
9.90 ns) and from the band mask into the first bin's slot bits (seed 3,
9.55 ns), and all three seeds of B ended in the copies of the busy flags
(12.83 to 13.04 ns). Now the worst path of A is the circle test, from the
registered slot choice through the drift distance's multiplexer, one adder
and the bitwise compare into ``cand_valid`` (9.25 ns against 9.35), or stage 1
into the band mask. The margin of A is therefore 0.1 ns with seeds 1 and 2.

In B the busy copies are still the worst path with seeds 1 and 3, now from
the test for two more pairs on a lane's 64-bit rest or next-bin mask, and with
seed 2 the first bin's slot bits through the first-pair search into a lane's
pair register. The second bin's pairs, which stage 3 sends to all eight
lanes, come next (11.1 ns). These are the nets that the record named before: the busy flags
that a lane's next state must send across the stage, and the fields of the
examined step that every lane loads. Deciding the advance a cycle ahead needs
the pair count of the current and next bin in each lane. A count of the
current bin's rest costs a popcount per lane when a bin moves up, about 400
LUT4 in B by our estimate, and a three-pair test on the rest mask about 860,
which the area margin does not allow. Neither was built.

Steps
~~~~~

Each row is ``tests/steps/ooc.sh A`` on the working file, with the seeds
named; rows without a commit are contained in ``896e877``.

=====================================  ======  =====  =====  =====  ===================  ==========================================
Step                                   LUT4    CCU2C  FF     Sites  MHz (seeds)          Worst path
=====================================  ======  =====  =====  =====  ===================  ==========================================
start (``c33769e``)                    7,924   660    3,723  9,244  97.7, 101.1, 104.7   first bin into the busy copies
lane mask, busy from masks, first      8,267   503    3,511  9,273  77.4, 76.5           a lane's busy flag test and block search,
pair on groups (running ORs)                                                             mapped as LUT chains (12.9 ns)
searches as compares with the OR       8,389   504    3,511  9,397  95.5, 94.6           a lane's block search into the block's
below                                                                                    slot bits (10.48 ns)
first bin by block, offset limits      8,115   572    3,599  9,259  93.1, 92.6           the same, and the limits compared on
                                                                                         carry chains
lowest block registered, bitwise       8,029   534    3,627  9,097  104.7, 107.5         second bin's chains in stage 2 (9.55 ns)
compare, free lanes load every cycle
two copies of the mask                 8,079   536    3,679  9,151  101.5, 98.9, 95.9    the same (9.85 to 10.43 ns): synthesis
                                                                                         merged the mask with one copy
``896e877``: three kept copies, kept   8,041   534    3,731  9,109  108.1, 108.2, 112.8  the circle test (9.25 ns)
``rest1`` and second bin
=====================================  ======  =====  =====  =====  ===================  ==========================================

The copies of the mask helped only once all three were kept. With one of them
merged into the mask, synthesis built the second bin's chains partly from the
block counts' logic, and the path from the mask to the second bin went through
both.

Checks
~~~~~~

``make steps-test`` passes at ``896e877`` and ``4c9887a`` (which only drops
the initial value of the simulation flag that opens the copy checks): all
eight cases match the model with no mismatch, the ten broken vector files are
rejected, the planted copy passes unchanged, and each of the five planted
differences stops the run, for example::

    ok   busy: [0] %Error: engine_steps.sv:715: Assertion failed in TOP.tb_steps.steps.enables[3]: engine_steps: group 3 busy copy 1110, busy 1111
    ok   mask: [0] %Error: engine_steps.sv:732: Assertion failed in TOP.tb_steps.steps: engine_steps: mask copy differs from the mask of stage 2

``make engine-test`` passes at ``896e877`` (40 files, 0 failed, 16.5 minutes)
and at ``4c9887a`` (40 files, 0 failed, 15.8 minutes), ``make core-engine``
passes at both (A and B, 50 transmit records each), and ``make top-lint``
passes at ``4c9887a``. At ``896e877``
top-lint also passed but showed a new lint warning in the stage (PROCASSINIT),
which ``4c9887a`` removes.

Not run
~~~~~~~

``make steps-ooc`` was not run as a whole. The rows above come from its
commands run by hand with the seeds side by side, and the axial layers, which
did not change, were not placed again. The committed script itself,
``tests/steps/ooc.sh A build/steps/ooc_A 1 2 3`` at ``896e877``, gave the same
three results for A. The whole engine and the image
were not placed, and the engine's size by part (``tests/engine/area.sh``) was
not measured again. Paths from the input ports are not timed out of context,
so the middle list read into the window cut and the lane addresses into the
slot stores stay unchecked in place, as before. The worst path of A now
starts at the registered slot choice and runs through the drift distance's
multiplexer. In the engine the drift distances come from the slot stores'
block RAM, so that path will be longer in place than the 9.25 ns measured
here. Hold was not checked. The rest of ``make test`` was not run.

The copy checks start at the first ``start`` after a reset, so copies that
differ between a reset and the first event are not seen. The timing of A
depends on the ``keep`` attributes on the copies of the mask and on two
signals of stages 2 and 3. With only two copies, one of which synthesis
merged into the mask, and without the kept signals, the same logic reached
95.9 to 101.5 MHz (table above).

Fourth round: the write of the last router window cycle
-------------------------------------------------------

A router queue can write its last hit in window cycle 47, and that write
reaches the axial bit arrays at the end of the ``test_start`` cycle, in
which stage 0 cuts step 0's inner and outer windows. Step 0 therefore tested
bins without it, while later steps saw it. The engine cases
``engine_A_last_write`` and ``engine_B_last_write`` lost the seeds of their
inner and outer events (``result_count 0 expected 1`` in A, ``3 expected
6`` in B), and the top-level cases ``top_A_last_write`` and
``top_B_last_write`` sent event word 0x0001000006 for 0x0001010006 (A) and
another seed of the track (B). The middle list, its count and the stereo
arrays are written or first read a cycle or more away from the start, and
their cases passed before the change.

Each axial layer now shows the write it makes into the space under test,
and stage 0 ORs it into step 0's windows. Its place in the window comes from
the rho of middle list entry 0, which the engine keeps in a register
(``first_rho``), because reading it from the middle list in the start cycle
added a LUT level after the RAM (88.0 and 83.2 MHz for A in that probe). A
simulation check stops the run when ``first_rho`` differs from entry 0, and
it fired when the register was wired to entry 1. The clearing of the minus
step of a middle hit with ``d = 0`` moved from stage 0 to the stage 1 masks,
which frees the last LUT of the window cut for the OR.

The stage's out-of-context script at ``b5709fe``, seeds 1 to 3, against 107
MHz:

=======  ===================  ===================  ==============  ==============
Variant  Before (MHz)         After (MHz)          Before (sites)  After (sites)
=======  ===================  ===================  ==============  ==============
A        108.1, 108.2, 112.8  107.7, 109.7, 110.2  9,109           9,409
B        89.1, 92.8, 88.8     90.3, 87.7, 90.7     21,826          22,218
=======  ===================  ===================  ==============  ==============

The worst paths are of the same kinds as before. Stage 0 itself is not
timed by the script, because its inputs are ports. A wrapper that registers
its inputs and holds the middle list in LUT RAM, not committed, gave 96.0
and 93.0 MHz before and 95.1 and 96.5 MHz after (seeds 1 and 2), both below
107 MHz. The step stage bench ties the new inputs to zero, so only the
engine and top-level benches exercise the added logic. The engine bench's
collision check now leaves out the inner and outer reads of the
``test_start`` cycle, which the write of window cycle 47 meets by design,
and asserts instead that no step lane is valid while testing in that cycle,
so no lane uses such a read; the assertion fired when the test window was
planted to run 23 cycles longer.

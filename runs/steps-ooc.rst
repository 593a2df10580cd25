Step stage out-of-context size and timing
=========================================

The step stage (``engine_steps``) takes the circle steps of one event from
the middle list and the axial bit arrays of layers 0 and 4, examines one step
per cycle, hands each step with pairs to the lowest free step lane and tests
every pair exactly on the drift distances from the slot stores. This record
gives its size and speed placed alone, in both variants, and those of the
axial bin layer that feeds it. Neither target is met yet. At ``cbb9892``
variant A reaches 95.0 MHz against 107 and B 77.5 MHz, and A takes 9,128 LUT4
sites against an aim of 6,000. At ``c6b33bc`` A reaches 97.7 MHz with 9,244
sites and B 77.2 MHz (section "Second round").

Structure
---------

A step passes three registered stages before it is examined. Stage 0 reads
the middle list and cuts the 13 (A) or 17 (B) cells around the middle cell
out of both arrays with a log shifter on whole cells. Stage 1 reverses the
outer window, shifts it by the step's lowest bin sum ``lo`` and marks the
inner solutions that have a partner in the band of bin sums. The band's OR is
formed before the shift because it does not depend on it. Stage 2 finds the
first two inner bins with a partner (two carry chains), the slot and outer
bits and the index of the first, and the block of eight bins that holds the
third. The examination in stage 3 forms the pairs of the first two bins and
the index of the third, and loads the step into the lowest free lane.

A lane holds the pair under test, the rest of the pairs of its inner bin,
the next bin with all its pairs, the index and the block of eight bins of the
bin after it, and the one-hot of the one after that. A bin with a single pair
therefore costs one cycle, as the specification requires, and each bin's pairs
are picked in two cycles: its block from its one-hot when it becomes the bin
after next, and the bin within the block when it becomes the next. The lane's
cell addresses leave through one adder after the pair register.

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
unfinished count and the ``done`` cycle. The slot stores answer one cycle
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

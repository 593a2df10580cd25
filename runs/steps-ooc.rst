Step stage out-of-context size and timing
=========================================

The step stage (``engine_steps``) takes the circle steps of one event from
the middle list and the axial bit arrays of layers 0 and 4, examines one step
per cycle, hands each step with pairs to the lowest free step lane and tests
every pair exactly on the drift distances from the slot stores. This record
gives its size and speed placed alone, in both variants, and those of the
axial bin layer that feeds it. Neither target is met yet: variant A reaches
100.7 MHz against 107, and it takes 9,589 LUT4 sites against an aim of about
3,000.

Structure
---------

A step passes three registered stages before it is examined. Stage 0 reads
the middle list and cuts the 13 (A) or 17 (B) cells around the middle cell
out of both arrays with a log shifter on whole cells. Stage 1 reverses the
outer window, shifts it by the step's lowest bin sum ``lo`` and marks the
inner solutions that have a partner in the band of bin sums. The band's OR is
formed before the shift because it does not depend on it. Stage 2 finds the
first two inner bins with a partner (two carry chains) and the slot and outer
bits of the first. The examination in stage 3 forms the pairs of the first
two bins and the index and block of the third, and loads the step into the
lowest free lane.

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
inner bin and ``t = n - q3`` per pair, so the limits are moved onto the drift
sums with one short addition while the slot stores are read. A minus-side
drift distance enters as its complement, and the missing 1 sits in the inner
bin's part.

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

The stage misses 107 MHz in both variants, and its size is three times the
aim in variant A. Syntheses with parts left out put most of the area in the
window shifters (about 1,500 LUT4 in A), the two one-hot picks of the first
two bins (about 650 LUT4 each) and the lanes (about 1,070 sites each in A at
``78ba522``, from a synthesis with one lane), which all follow from the latency:
the first pair of a step must be addressed four cycles after the middle list
is read, and a lane must be able to start a new inner bin in every cycle.

Synthesis keeps the lanes' own next state apart from the examined step's with
``keep`` attributes, because at ``21a2d99`` ABC had merged the lane choice
into four LUT levels of the lane's bin shifter.

Paths from the input ports are not timed out of context. In the engine, the
middle list read (LUT RAM) feeds the window shifter in the same cycle, and the
lane addresses reach the slot store block RAMs through one adder, so both
need checking in place.

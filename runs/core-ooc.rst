Core out-of-context timing
==========================

The hit router and the seed merger were each synthesised and placed alone at
107 MHz, which leaves a third of margin on the 80 MHz core clock for the
full design. Both were built with yosys 0.69 (``read_slang``,
``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1 (``--85k --package
CABGA554 --speed 7 --out-of-context --placer static --freq 107``).
``make core-ooc`` repeats the runs into ``build/core/ooc/`` and fails when a
unit misses 107 MHz, which the merger still does.

Results
-------

=========  =====  =====  =======  ===========  ==========  =========================================
Unit       LUT4   FF     DPR16X4  COMB cells   Fmax (MHz)  Worst path
=========  =====  =====  =======  ===========  ==========  =========================================
router     8050   1756   840      13200 (15%)  112.5       slice stage: captured wire number to a
                                                           queue rank
merger     10280  5113   0        10566 (12%)  90.8        probe stage: decoded hit IDs through
                                                           the used-map lookup into the
                                                           judgement, 11.0 ns
=========  =====  =====  =======  ===========  ==========  =========================================

::

    hit_router:  Info: Max frequency for clock 'clk': 112.46 MHz (PASS at 107.00 MHz)
    seed_merger: Warning: Max frequency for clock 'clk': 90.83 MHz (FAIL at 107.00 MHz)

Both lines and the table come from ``make core-ooc`` at ``6ddc2d4``. The
router passes at 107 MHz. The merger now clears the 80 MHz core clock with
margin but still misses 107 MHz, and it is a little over half its former
size (section "Merger restructure" below). COMB cells include the
LUTs that nextpnr spends on the write ports of distributed RAM. The router's
840 DPR16X4 hold the queue entries, five banks of 8 x 25 bits per queue.

Router
------

The first router registered the five arriving hits once and then did the
whole push in one cycle: slice check, rank among the queue's pushes, room
check against the occupancy, and the bank and owner-table writes.

::

    Info: Max frequency for clock 'clk': 62.94 MHz (FAIL at 107.00 MHz)
          ... sense_layer[1].accept ... place ... accept ... owner

We moved the slice check and the ranks into a stage of their own between
the capture register and the queues, so the queue stage starts from
registered push bits, ranks and push counts. The router's window therefore
runs two cycles behind the receivers' window, and the bins open at core
cycle 24. A queue has written its last hit by router window cycle 47 (core
cycle 71), so the test phase still starts at core cycle 74. The next limit was the per-event drop count, a sum over all
24 queues added to the running total in one cycle. The sum now passes two
registered adder stages, and the report follows the window's close by four
cycles, which the schedule has room for. Then the queue loop itself was the
worst path: binary occupancy, pop, room for each rank, accept, owner-table
write. The fill level is now a thermometer code, so the pop is one bit, the
room for rank ``r`` is bit ``7 - r`` of the level after the pop, and the
refill is a shift by the push count. Head and tail stay binary for the bank
addresses.

======================================  ==========
Router version                          Fmax (MHz)
======================================  ==========
one input register, push in one cycle   62.9
capture and slice stages                77.1
drop sums in two adder stages           99.2
thermometer fill level                  113.5
======================================  ==========

Merger
------

The first merger had three stages (order, select and decode, check). Its
check stage reduced the 192-bit used-hit map against both seeds' masks, kept
or dropped the pair and wrote the output words in the same cycle. It also
needed a copy of the work area into the output register after the last
pair, which pushed the record one cycle past core cycle 150.

The merger now has four stages. A probe stage looks the pair's hit IDs up in
the used-hit map, which lacks only the pair in the check stage, and compares
them with that pair and with each other. The check stage combines these bits
with the previous pair's keeps. The words go into one of two register banks,
so no copy is needed. Both words of a pair are written before the keeps are
known: the next free slot takes the first word if it is kept and the second
otherwise, the slot after it takes the second word, and the output hides the
slots past the count. The order stage lets a head run past its list's end
instead of gating each step with the valid bits.

We also tried to take the previous pair's keeps out of the check stage by
judging each pair for all four outcomes of the pair ahead. Done in the probe
stage, this put the outcome logic behind the 192-to-1 lookups. Done side by
side in the check stage, synthesis merged it back into one chain. Both were
slower and were dropped.

==========================================================  ==========
Merger version                                              Fmax (MHz)
==========================================================  ==========
three stages, used-map reduce and writes in one stage        70.9
four stages, banks in LUT RAM                               79.9
register banks, early writes, revised stereo rule           87.6
mask decode in the probe stage                              74.5
order stage without valid gates (this version)              85.4
outcomes of the pair ahead judged in the probe stage        78.7
outcomes judged side by side in the check stage             80.4
==========================================================  ==========

The fourth row was limited by the order stage (13.4 ns from a held bucket
key through the pick to the head register), which had not been the worst
path before, and the fifth row shortened it.

The engines deliver their results up to 28 cycles after test cycle 39 in
the top-level cases, where the schedule allowed 18, so the merge no longer
starts at a fixed cycle. It starts when every engine has reported (from
core cycle 108 on, at the latest at 148), runs only the pairs that hold
seeds and fit before the record, and shows its result at the record strobe
(``publish``) in core cycle 152. The runs below are of the merger with these
changes, one seed each.

============================================================  ==========
Merger change                                                 Fmax (MHz)
============================================================  ==========
pair count from the seeds, publish may take the last check    81.4
publish a cycle after the last check                          79.1
heads cleared while idle, off the pair count (this version)   76.3
============================================================  ==========

The first row put the check stage in front of ``position_out``. The second
had the order stage as its worst path (12.65 ns from a held key to a head
enable, where the head now also cleared at the variable last pair), and
the third took the pair count off the head enables. Its worst path is the
check stage again.

Merger restructure
------------------

We rebuilt the merger for size and depth. Its ports, its latency and every
result stay as they were: ``make core-units`` passes, and so does ``make
tb-ci`` (A nominal, B nominal, A transmit reset, every output bit and a
latency of 950 bits on every event). The run record "Area study" put 31% of
the merger's gate cells in the eight 16-to-1 head multiplexers of 72 bits
and another large share in the 192-bit hit masks. The changes are these:

* Each engine list is read in its even and odd entries through one-hot
  positions. A head and the entry after it always fall in different halves,
  so the two reads per engine are 8-to-1 instead of 16-to-1. The order stage
  holds the keys of four entries per list and the order between the heads,
  worked out a cycle early. Two picks move two lists by (0, 0), (1, 0),
  (1, 1) or (2, 0) in some order, so ten key comparisons per pair of lists
  cover every outcome.
* The select stage decodes the pair's hit IDs into a row of 16 IDs and a
  column, and compares them with the pair a stage ahead and with each other.
  The used-map lookups in the probe stage are AND-OR trees over the decoded
  IDs, about half as deep as multiplexers on the binary IDs.
* The probe stage judges each seed for the four keep patterns of the pair
  ahead, and the check stage only picks by the keeps. The slot count adds
  the registered keeps, so the keeps reach no adder.
* The kept words go into a work bank of 32 slots. The two slots a pair may
  write always differ in parity, so each half of the bank takes one word
  per cycle and no slot needs a multiplexer. The bank is copied to the
  record at ``publish``, which clears the slots past the count.
* The merge runs as many pairs as the limit allows, at most 16. Pairs past
  the last seed hold no valid seed and keep nothing. The left-out count is
  worked out from the counts held at the start.

The last change mattered more than its size suggests. While it recovers
area, ABC9 lets every path of the module grow to the delay of the deepest
one, and that path ran from the engines' counts through three adders to the
pair count, a path that nextpnr does not time out of context. The mapping
delay in the synthesis log fell from 5921 ps to 4847 ps without it, and the
probe stage went from 12 to 10 LUT levels.

An earlier restructure that was never committed, with one-hot list reads
and a record copied at ``publish``, passed the merger testbench but placed
at 64.9 MHz. Its count came from a priority encoder on the one-hot
slot position and cleared the record's slots through it (15.4 ns). We kept
its order stage and list reads and replaced its check stage and record.

===================================================  =====  =====  =====  ==========  ==========
Merger                                               LUT4   CCU2C  FF     LUT4 sites  Fmax (MHz)
===================================================  =====  =====  =====  ==========  ==========
before, ``dd6c2e0``                                  17793  187    4779   18167       76.3
one-hot reads, record copied at publish              12749  82     4842   12913       64.9
parity-written bank, AND-OR lookups                  10468  146    5151   10760       88.0
judgement in the probe stage, ``78aa637``            10504  88     5119   10680       84.1
comparisons in the select stage, pairs from the      10296  83     5113   10462       93.1
limit, ``7579441``
after, ``6ddc2d4``                                   10280  82     5113   10444       90.8
===================================================  =====  =====  =====  ==========  ==========

LUT4 sites count a CCU2C as two LUT4, as in the area study, and nextpnr
reports the same figure as "Total LUT4s". The last two rows are ``make
core-ooc`` at the named commit. The others are the same yosys and nextpnr
commands run on the merger file alone (the file at ``dd6c2e0`` for the
before row, which matches the results table before this round). Every row
was placed once with nextpnr's default seed, so the order of the rows
between 84 and 88 MHz says little, and only the last two steps are clear
gains. The last two differ only in the handling of a pair limit of 0 and
in attributes that did not change the mapping, so their 2.3 MHz apart is
the spread of a single placement.

Synthesis runs with parts taken out show where the remaining area is. The
list reads take 2,882 LUT4 and the comparisons 1,174 (run on the
parity-written version), and twelve lookups synthesized alone take 1,971
LUT4 with their ID decoders. The area study's estimate of 4,000 sites for
the merger assumed that the engines keep their lists in LUT RAM, which
changes the engine-to-merger interface. With the lists in the engines'
result registers the reads alone come near that figure, so the merger
cannot reach it on its own.

The worst path is now the probe stage, from the decoded hit IDs through the
used-map lookup into the judgement, 10 LUT levels of which routing takes
about four fifths. Moving the judgement back into the check stage puts it
into the loop from one pair's keeps to the next (87.0 and 88.0 MHz in the
two runs with it there), and a fifth stage would put the last check after
core cycle 151. The next candidates are a shallower start path through the
order stage, now the deepest path of the module, and a split of the
judgement between the probe and check stages.

Merger start stage, not kept
----------------------------

A third attempt gave the start cycle a job of its own: it only loaded the
keys of the first entries of each list, the order between the heads and a
present bit per entry, and picked nothing. The select stage was folded into
the order stage (read, pick and ID decode of the pair) and the probe stage
(compares with the pair ahead), so the schedule stayed the same. The counts
and buckets then reached the load registers through 4 LUT levels instead of
11 and a carry chain, and the merger lost 110 LUT4 sites and 557 flip-flops.
It passed ``make core-units`` and ``make core-mutants``.

=====================================================  =====  =====  =====  ==========  ===============================
Merger                                                 LUT4   CCU2C  FF     LUT4 sites  Fmax (MHz), seeds default, 2, 3
=====================================================  =====  =====  =====  ==========  ===============================
kept, ``6ddc2d4``                                      10280  82     5113   10444       90.8, 91.0, 88.4
far keys through one-hot positions only                10111  66     5133   10243       93.9 (seed 1)
load cycle and no select stage                         10206  64     4556   10334       88.1 (seed 1)
=====================================================  =====  =====  =====  ==========  ===============================

The last two rows are the yosys and nextpnr commands of ``make core-ooc`` on
the merger file alone, placed once each. Out of context the gain did not
show: ABC9 still mapped to 10 LUT levels, and the worst path moved into the
order stage, from the head order through the pick, whose selects each drive
72 bits of eight list reads, and the ID decode into the probe registers
(11.35 ns, 9.23 ns of it routing). We did not find what now sets ABC9's
mapping depth. The change was not kept, because it was slower on its one
placement and its top-level cases had not finished. With the restructure
above (90.8 MHz) and the first merger (76.3 MHz), this is the third attempt
that misses 107 MHz. The next candidates are duplicated pick selects to cut
the fan-out of the worst path, and finding the path that sets the mapping
depth.

Not checked
-----------

Out of context, nextpnr times only register to register paths, so the paths
from the receivers' registers into the router's capture stage and from the
engines' result registers into the merger's order stage are not timed here.
The order stage reads the engines' bucket and count fields combinationally
in its first cycle, through the key comparisons and the pick to the order
registers (12 LUT levels in the mapped netlist). In the full design that
path starts at the engines' result registers and the merge start, and it
is likely to be the merger's worst. Each run used one placer seed. The
merger still misses 107 MHz. The merge testbench drives only a pair limit
of 16, so the shorter limits of late engines are covered only by the
top-level cases. Whether the core fits next to four engines has not been
checked.

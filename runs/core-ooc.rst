Core out-of-context timing
==========================

The hit router and the seed merger were each synthesised and placed alone at
107 MHz, which leaves a third of margin on the 80 MHz core clock for the
full design. Both were built with yosys 0.69 (``read_slang``,
``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1 (``--85k --package
CABGA554 --speed 7 --out-of-context --placer static --freq 107``).
``make core-ooc`` repeats the runs into ``build/core/ooc/`` and fails when a
unit misses 107 MHz, which the merger does.

Results
-------

=========  =====  =====  =======  ===========  ==========  =========================================
Unit       LUT4   FF     DPR16X4  COMB cells   Fmax (MHz)  Worst path
=========  =====  =====  =======  ===========  ==========  =========================================
router     8050   1756   840      13200 (15%)  112.5       slice stage: captured wire number to a
                                                           queue rank
merger     17793  4779   0        18459 (22%)  76.3        check stage: registered lookup bits
                                                           through both keeps to the slot
                                                           position, 13.1 ns
=========  =====  =====  =======  ===========  ==========  =========================================

::

    hit_router:  Info: Max frequency for clock 'clk': 112.46 MHz (PASS at 107.00 MHz)
    seed_merger: Warning: Max frequency for clock 'clk': 76.27 MHz (FAIL at 107.00 MHz)

The router passes at 107 MHz. The merger fails it and now the 80 MHz core
clock as well (13.1 ns on a 12.5 ns period). The previous version, placed
again with the same options, still gives 85.43 MHz, so the loss comes with
the merge changes below, although its worst path is the check stage, whose
logic they did not change. The merger has no margin at 80 MHz and needs
work before the engines and the rest of the design share the fabric. COMB cells include the LUTs that
nextpnr spends on the write ports of distributed RAM. The router's 840
DPR16X4 hold the queue entries, five banks of 8 x 25 bits per queue.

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

Not checked
-----------

Out of context, nextpnr times only register to register paths, so the paths
from the receivers' registers into the router's capture stage and from the
engines' result registers into the merger's order stage are not timed here.
The order stage reads the engines' bucket fields combinationally in its
first cycle. Each run used one placer seed, and of the merger changes above
only the first reached 80 MHz. The merger takes 18459 COMB
cells, most of them in the eight 16-to-1 head multiplexers of 72 bits and
the two banks of 32 words. Whether the core fits next to four engines has
not been checked.

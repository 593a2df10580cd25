Core out-of-context timing
==========================

The hit router and the seed merger were each synthesised and placed alone at
107 MHz, which leaves a third of margin on the 80 MHz core clock for the
full design. Both were built with yosys 0.69 (``read_slang``,
``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1 (``--85k --package
CABGA554 --speed 7 --out-of-context --placer static --freq 107``).
``make core-ooc`` repeats the runs into ``build/core/ooc/`` and fails when a
unit misses 107 MHz.

Results
-------

=========  =======  ======  ==========  ============  ===========  ====================================
Unit       LUT4     FF      DPR16X4     COMB cells    Fmax (MHz)   Worst path
=========  =======  ======  ==========  ============  ===========  ====================================
router     8039     1756    840         13189 (15%)   113.5        slice stage, captured wire number
                                                                   to a queue rank, 8.8 ns
merger     MERGER_LUT  MERGER_FF  0     MERGER_COMB   MERGER_FMAX  MERGER_PATH
=========  =======  ======  ==========  ============  ===========  ====================================

COMB cells include the LUTs that nextpnr spends on the distributed RAM
write ports. The router's 840 DPR16X4 hold the queue entries, five banks of
8 x 25 bits per queue.

Router
------

The first router registered the five arriving hits once and then did the
whole push in one cycle: slice check, rank among the queue's pushes, room
check against the occupancy, and the bank and owner-table writes. It closed
at 63 MHz:

::

    Info: Max frequency for clock 'clk': 62.94 MHz (FAIL at 107.00 MHz)
          ... engine[1].sense_layer[1].accept ... place ... accept ... owner

We moved the slice check and the ranks into a stage of their own, between
the capture register and the queues, so the queue stage starts from
registered push bits, ranks and push counts. The receivers' read therefore
starts one cycle earlier (core cycle 16), and router window cycle 0 stays at
core cycle 22. The next run was limited by the per-event drop count, a sum
over all 24 queues added to the running total in one cycle (77 MHz). The sum
now passes two registered adder stages, and the report follows the window's
close by four cycles, which the schedule has room for.

The queue loop itself was then the worst path (99 MHz): binary occupancy,
pop, room for each rank, accept and the owner-table write. The fill level is
now a thermometer code, so the pop is one bit, the room for rank ``r`` is bit
``7 - r`` of the level after the pop, and the refill is a shift by the push
count. Head and tail stay binary for the bank addresses. After that the
router passes at 113.5 MHz, and the worst path is the slice stage.

Merger
------

The first merger had three stages (order, select and decode, check). Its
check stage reduced the 192-bit used-hit map against both seeds' masks, kept
or dropped the pair and wrote the output words in the same cycle (71 MHz).
It also needed a copy of the work area into the output register after the
last pair, which pushed the record one cycle past core cycle 150.

The merger now has four stages. A probe stage looks the pair's hit IDs up in
the used-hit map, which lacks only the pair in the check stage, and compares
them with that pair and with each other. The check stage combines these bits
with the previous pair's keeps. The words go into one of two register banks,
which removes the copy. With the banks mapped to LUT RAM the keep logic sat
on the RAM write data path (80 MHz). The banks are now registers, and both
words of a pair are written before the keeps are known: the next free slot
takes the first word if it is kept and the second otherwise, the slot after
it takes the second word, and the output hides slots past the count. The
next limit was the select stage with the mask decode behind it (87.6 MHz).
The decode now sits in the probe stage, because only the check stage's
used-map update needs the masks.

==========================================================  ==========
Merger version                                              Fmax (MHz)
==========================================================  ==========
three stages, used-map reduce and writes in the check stage  70.9
four stages, banks in LUT RAM                               79.9
register banks, early writes, revised stereo rule           87.6
mask decode moved to the probe stage                        MERGER_FMAX
==========================================================  ==========

Router versions for comparison:

==========================================================  ==========
Router version                                              Fmax (MHz)
==========================================================  ==========
one input register, push in one cycle                       62.9
capture and slice stages                                    77.1
drop sums in two adder stages                               99.2
thermometer fill level                                      113.5
==========================================================  ==========

Not checked
-----------

Out of context, nextpnr times register to register paths only, so the paths
from the receivers' outputs into the router's capture register and from the
engines' result registers into the merger's order stage are not timed here.
The order stage reads the engines' bucket fields combinationally in its
first cycle. Each run used one placer seed. The merger's size (MERGER_COMB
COMB cells) is dominated by the eight 16-to-1 head multiplexers of 72 bits
and the two 32-word banks. Whether the core fits next to four engines has
not been checked.

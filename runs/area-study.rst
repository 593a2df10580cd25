Area study
==========

The design does not fit the LFE5U-85F. Variant A needs about 3.6 times the
device's 83,640 LUT4 sites and variant B about 5.8 times, and 82% (A) and 89%
(B) of that is in the four seeding engines. This record gives the measured
size of every unit, the structures that cause it, and a budget for an image
at 75% of the device.

Method
------

Every unit was synthesized alone from the sources at commit ``b303d35``,
copied aside so that later edits did not reach the runs, with yosys 0.69:

::

    read_slang <package, units> --top <unit> -G VARIANT=<0|1> --unroll-limit=1000000
    synth_ecp5 -nowidelut -top <unit>
    stat

``read_slang`` flattens the hierarchy while it elaborates, so ``synth_ecp5
-noflatten`` alone keeps nothing. The engine and the receive bank were run a
second time with ``read_slang --keep-hierarchy`` to split them into their
parts. The ranker's loops exceed slang's default unroll limit of 4000, hence
the larger limit. Every run finished inside its time limit except the full
top level, which was stopped by its limit of 3,900 s while writing its
netlist, after its statistics had been written.

Sizes are given in LUT4 sites, the figure that nextpnr reports as "Total
LUT4s" before packing: one per LUT4, two per CCU2C and six per TRELLIS_DPR16X4
(four RAM LUTs and two for the write port). The router's out-of-context
nextpnr run (13,147 LUT4s from 8,039 LUT4, 34 CCU2C and 840 DPR16X4) agrees
with this rule exactly. The sum over separately synthesized units has no
optimisation across unit boundaries.

Note that the RTL at ``b303d35`` still has the sizes of the first efficiency
run (``L`` of 2 and 4, a queue of 32, one side combination per candidate,
``T_L`` of 640). The specification now asks for ``L`` of 4 and 6, queues of
48 and 64 and two combinations, so an engine built to the specification is
larger than the one measured here.

Measured sizes
--------------

=========================  ====  =======  =======  =====  ======  ========  ==========
Unit                       Inst  LUT4 eq  FF       DPR    DP16KD  Sites     Image sites
=========================  ====  =======  =======  =====  ======  ========  ==========
link_rx_bank (12 lanes)    2     8,884    5,431    0      6       8,884     17,768
link_tx                    1     4,420    1,859    117    0       5,122     5,122
hit_router                 1     8,107    1,756    840    0       13,147    13,147
seeding_engine, A          4     56,271   16,835   720    20      60,591    242,364
seeding_engine, B          4     98,551   27,227   1,401  34      106,957   427,828
seed_merger                1     18,215   4,733    0      0       18,215    18,215
core_sequencer             1     304      173      0      0       304       304
tx_record                  1     218      59       6      0       254       254
slot_timer, link_clock     3     129      77       0      0       129       129
Image A                          274,245  86,859   3,843  92                297,303
Image A, full run                273,617  86,679   3,841  92                296,663
Image B                          443,365  128,427  6,567  148               482,767
=========================  ====  =======  =======  =====  ======  ========  ==========

LUT4 eq counts a CCU2C as two LUT4. The image rows sum the units, and the
full run synthesized ``seeder_top`` in one piece (220,945 LUT4 and 26,336
CCU2C), which agrees with the sum within 0.2%. A receive lane alone (``link_rx_lane``)
has 571 LUT4 eq and 292 FF, and the bank adds 2,038 for its deskew buffers and
read side. The device has 83,640 LUT4 sites, 83,640 FF, 208 DP16KD and room
for 2,613 DPR16X4. Both images are also over the flip-flop count, but not
over the block RAM.

Inside the engine
~~~~~~~~~~~~~~~~~

The split comes from the keep-hierarchy runs and adds up to the engine's
total exactly. The engine top level holds the bins' valid bits, the test copy
of those bits, the queue's write and read logic, the line schedule and the
counters.

=======================  ========  ========  ======  ====  ======  ==========
Part (variant A)         Per eng.  LUT4 eq   FF      DPR   DP16KD  Sites
=======================  ========  ========  ======  ====  ======  ==========
engine_line              2         16,758    7,750   0     0       16,758
engine_rank              1         12,290    3,589   304   0       14,114
engine top level         1         11,585    2,786   0     0       11,585
engine_circle            4         10,885    2,376   0     0       10,885
engine_pairs             1         3,472     533     16    0       3,568
layer 1 and 5 banks      32        608       0       256   0       2,144
queue banks              4         0         0       116   0       696
middle list              3         81        0       32    0       273
bin and drift RAMs       20        460       616     0     20      460
Total                              56,139    17,650  724   20      60,483
=======================  ========  ========  ======  ====  ======  ==========

By their share of gate cells, the bins and their slot allocation make up
about 7,200 of the top level's 11,585, the test copy of the valid bits about
1,200 and the queue's write crossbar and read window about 2,900, next to the
696 sites of its LUT RAM. Each drift table is one DP16KD and 21 LUT4 eq.

Variant B has the same parts with 8 circle lanes and 4 line units. Its
engine top level is larger because the queue's write crossbar and read window
grow with eight lanes and four units.

=======================  ========  ========  ======  =====  ======  ==========
Part (variant B)         Per eng.  LUT4 eq   FF      DPR    DP16KD  Sites
=======================  ========  ========  ======  =====  ======  ==========
engine_line              4         33,515    15,540  0      0       33,515
circle lanes             8         23,028    4,792   0      0       23,028
engine_rank              1         17,038    3,819   608    0       20,686
engine top level         1         17,609    2,846   0      0       17,609
engine_pairs             1         5,598     871     21     0       5,724
layer 1 and 5 banks      64        1,216     0       512    0       4,288
queue banks              8         0         0       232    0       1,392
middle list              3         81        0       32     0       273
bin and drift RAMs       34        794       1,094   0      34      794
Total                              98,879    28,962  1,405  34      107,309
=======================  ========  ========  ======  =====  ======  ==========

Causes
------

We located the logic by source line before LUT mapping (the gate cells carry
their ``src`` attribute until ABC). The shares below are of gate cells, so
they rank the structures rather than give their LUT counts.

Parallel line tests. A line unit tests one layer 3 slot per cycle for both
sides, with 16 layer 1 and 12 layer 5 window tests per side, a first-four
selection per layer, 32 residuals ``M`` and a 31-compare minimum, all in an
eight-stage pipeline that carries every intermediate (3,875 FF per unit). The
first-four selection (``engine_line`` lines 378 to 386) and the ``M`` range
tests (464 to 472) are the largest single items. One unit costs 8,380 LUT4
eq, and each also keeps its own copy of the layer 1 and 5 drift distances in
16 LUT RAM banks (1,070 sites) to read four cells in one cycle. The
specification's ``L`` of 4 and two combinations per cycle make this four
times larger than measured.

Comparisons against flip-flop arrays. The ranker checks up to four seeds per
cycle against all 16 accepted seeds by comparing hit IDs (384 eight-bit
comparators, 7,936 gate cells on one line, ``engine_rank`` 217), keeps the
rank of all 32 stored seeds up to date with 64 key comparators per arriving
unit, holds the accepted list twice in registers (2,800 FF), and
keeps eight copies of its seed store in LUT RAM (304 DPR16X4) to get four read
ports. The merger then reads the engines' result registers through eight
16-to-1 multiplexers of 72 bits (8,792 gate cells, 31% of the merger) and
builds a 192-bit hit mask per seed (4,224).

Bins held in flip-flops and read through wide multiplexers. The valid bits of
four bin spaces (2,304 FF per engine) are written through a decoder per bit,
read for slot allocation through a 4-space, 64-cell multiplexer, copied for
the test phase through a 576-bit 4-to-1 multiplexer, and then cut into
windows by barrel shifters in the pair loader (96 to 26 bits, twice), in every
circle lane (192 to 32 bits, 3,536 gate cells per engine on ``engine_circle``
292) and in every line unit (144 to 8 bits, twice). The bins account for
about 10,400 gate cells of the engine top level and the test copy for 1,700.

Circle arithmetic that is idle most of the time. Every lane compares the
``|R|`` of all eight combinations with each other (56 nine-bit comparators,
``engine_circle`` 143) and forms the three stereo predictions with carry-save
trees for every pair, although 88% of its pair slots are empty on average and
only candidates need the predictions.

Engine load
~~~~~~~~~~~

The run record "Model efficiency run", section Second attempt, gives the load
per engine and event at the specification's sizes.

=====================  ==========  =========  ==========  ======  ==============
Unit                   Capacity    Load mean  Load 99.9%  Busy    Size, A
=====================  ==========  =========  ==========  ======  ==============
circle lanes, A        144 pairs   17.0       82          12%     2,721 per lane
circle lanes, B        288 pairs   28.1       118         10%
line units, A          160 cycles  34.7       292         22%     8,380 per unit
line units, B          240 cycles  60.6       440         25%
ranker, A              16 seeds    4.6        28          29%     14,114
ranker, B              16 seeds    6.9        41          43%
merger, A              32 seeds    18.4       not given   58%     18,215
=====================  ==========  =========  ==========  ======  ==============

Capacity is ``P`` times the 36 pair cycles, and ``L`` times the 40 test
cycles in unit cycles, both at the specification's sizes. The merger's mean is four engines' mean seeds. The
circle lanes and line units are sized for the tail, whose 99.9% point is four
to eight times the mean, while the ranker and merger are sized for a limit
that the rules fix.

Reductions that keep the behaviour
----------------------------------

These change the structure only, and every result stays bit-exact with the
model. The figures are estimates from the measured parts, not synthesis
results.

Merger. The engines keep their accepted seeds in two LUT RAM banks of 8
words by 100 bits each (even and odd acceptance number, 25 DPR16X4 per bank,
one write and one read port). The merger's two heads per engine are then two
RAM reads, because ``head`` and ``head + 1`` always sit in different banks,
and the 16-to-1 multiplexers and the engines' 1,600 result flip-flops go.
With the event parity as the top address bit, each bank holds two events in
the same 16-word RAM, so a list stays readable while the next event ranks.
The 4-bit buckets stay in registers for the order stage, and the 192-bit
used-hit map stays, with 12 lookups per cycle. Estimate 4,000 sites
(from 18,215), and 6,400 FF less in the engines.

Ranker. The 16 seeds are examined two per cycle, like the merger, against a
192-bit used-hit map of the engine instead of the list of accepted seeds
(12 lookups of 192 to 1 per cycle). The order comes from a 16 by 32 bit
matrix of (bucket, queue index) set at each arrival, read by a priority
encoder on the lowest non-empty bucket row. The seeds themselves sit in one
LUT RAM of 32 words by 74 bits per line unit (19 DPR16X4), read twice per
cycle through a second copy. Eight cycles plus a three-cycle pipeline fit the
18 cycles of the rank stage. Estimate 2,500 sites (from 14,114).

Bin readers. The layer 1 and 5 drift distances move from the 16 LUT RAM banks
per unit into block RAM, four DP16KD per layer, one for each cell modulo 4
(rows of two slots by 13 bits in the 36-bit pseudo dual-port mode), shared by
two units through the two ports. This saves 1,070 sites per unit for 8
DP16KD per pair of units. The circle lanes compute only the layer 3 window and the line unit cycles
``n_c``, and the layer 1 and 5 predictions move to the line unit's start,
where at most ``L`` candidates per cycle need them instead of ``P`` pairs.

Router. The drift tables move in front of the router's queues, so a queue
entry holds the 5-bit ``d`` instead of the 11-bit drift time (19 bits instead
of 25). Five lookups per cycle in any layer need three copies of each layer's
table, 18 DP16KD in all against the engines' 24. The receive banks present
the five lanes of a routing cycle at five fixed outputs, which removes the
capture multiplexer (2,040 gate cells). The DPR16X4 count falls from 840 to
600. Estimate 10,400 sites (from 13,147).

With these, and with the engine written to the specification's sizes, we
estimate an engine of about 44,000 sites in variant A: bins and windows 3,500,
pairs 2,000, four circle lanes with two combinations 6,000, a queue of 48
at 1,200, four line units at 7,000, a ranker at 2,500 and memories at 800. The
line units are two thirds of it. Four engines and the shell come to
about 208,000 sites, 2.5 times the device. No structure that keeps the line
test's width and count exact brings the image near 75%.

Budget at 75%
-------------

75% of the device is 62,730 LUT4 sites, which we round to 63,000. The shell's
budget follows the reductions above, and the engines get the rest.

==================================  ==========  ======  ==================
Unit                                Measured A  Budget  Behaviour
==================================  ==========  ======  ==================
receivers, 24 lanes                 17,768      9,200   exact
transmitters                        5,122       3,000   exact
router                              13,147      10,000  exact
merger                              18,215      4,000   exact
sequencer, record, slot timing      687         700     exact
spy buffer, SRAM, SPI, registers    not built   4,800
four engines                        242,364     31,600  rule changes
Total                               297,303     63,300
==================================  ==========  ======  ==================

The receivers' 9,200 is 300 per lane, as in the customer's estimate, and
1,000 per bank. We have not analysed the lane or the transmitter in this
study, so these two are targets without a structure behind them. The spy
buffer, SRAM controller and register port take the customer's 1,800 and
3,000.

That leaves about 7,900 sites per engine, less than one line unit of the
specified width. The engine must therefore do less line work per cycle or
share its line units, and both change the rules. The engine below meets the
budget in variant A on paper, and we list the rule changes it needs.

=============================  ==============================================  =======
Part                           Structure                                       Budget
=============================  ==============================================  =======
bins                           valid bits as now, but set through one shared   2,600
                               cell decoder per layer (one LUT4 per bit), hit
                               data in DP16KD as now
pair enumeration               as now, window taken from registered bits       800
circle                         2 lanes, one pair per cycle each, eight         1,200
                               combinations, two best by a three-level tree
queue                          48 entries of 64 bits in 2 LUT RAM banks        500
line                           1 unit, one layer 3 slot, side and              1,800
                               combination per cycle, first two solutions
                               per layer, 4 residuals
ranker                         one seed per cycle, 192-bit used-hit map        1,000
Total                                                                          7,900
=============================  ==============================================  =======

Its memories are the router's write port into each bin and a private read
port for each reader, as now. Layers 0 and 4 have one DP16KD per circle lane
(512 x 13, rows of space, cell and slot), layers 1, 3 and 5 one per line unit,
and the middle list stays in LUT RAM (64 x 23, 6 DPR16X4). The queue is two
banks by entry parity of 24 words by 64 bits (32 DPR16X4 each, one write and
one read port), written by at most two lanes and read by the one unit per
cycle. The cycle budgets are 36 cycles of one pair per lane (72 pair tests),
40 cycles of one line test and 16 ranker cycles plus two of pipeline inside
the 18 of the rank stage.

The rule changes, and what the model's runs say about them:

* ``P`` from 4 to 2 gives 72 pair tests per event against a mean of 17.0 and
  a 99.9% point of 82. The runs measured only the other direction (``P`` 6
  gains 0.12 points), so the loss is not known.
* One line unit testing one (slot, side, combination) per cycle gives 40
  such tests per event. The specified line work of 34.7 unit cycles is about
  139 of them, since each unit cycle covers two sides and two combinations,
  so this unit would overflow in most events. Under the first run's rules an
  ``L`` of 2 lost 9.2% of the tracks to line overflow. This budget is not
  viable without much less line work per candidate.
* Two kept solutions instead of four per layer. The limit of four costs
  0.01% (A) and 0.06% (B) now, and six gained nothing in the first run, so
  two is likely cheap but was not run.
* One ranker seed per cycle keeps the rules exactly if the last seed arrives
  early enough for 16 examinations in the 18-cycle stage.

``T_R`` 20 and ``W2`` 400 in A gain 1.4 points at no cost in hardware, and
the best set of the third attempt, which contains them, has a line work of
27.2 unit cycles against 34.7, so they help any of these structures. Variant
B has 1.75 times the line work of A and the same budget, so it is further out
of reach.

One change keeps the rules and halves the line units: a line unit clocked at
160 MHz from PLL 1 (twice the core clock) does two logical unit cycles per
core cycle. The link logic reached 139 MHz out of context at a 160 MHz target
(run record "Link out-of-context timing"), so a deep line unit at 160 MHz is
not assured, and we have not tried it.

Our conclusion is that the 75% target and the specified algorithm do not
meet. The customer's 26,000 for four engines is about a seventh of what we
estimate for four engines of the specified throughput even after every
reduction that keeps the behaviour. The line test is the unit to rethink,
together with the ranking rule that the efficiency run already calls for.
Until then we recommend doing the reductions that keep the behaviour (merger,
ranker, bin readers, router), which we estimate save about 73,000 sites in
variant A at the present sizes.

Not measured
------------

The full top level of variant B was not run, and its figure is the sum of
the units. Nothing was placed or routed, so no figure here includes
nextpnr's packing. The lane, bank and transmitter were not analysed beyond
their totals. The estimates for the proposed structures were not synthesized,
and none of the rule changes was run in the model. The gate-cell shares come
from variant A runs before ABC, which merges logic across source lines, so
they rank causes rather than give their LUT counts.

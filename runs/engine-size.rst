Engine size
===========

The coincidence engine (specification, section Seeding engine) replaced the
engine of the earlier rules, whose variant A synthesized to 90,132 LUT4 sites
(run record "Circle lane area"). This record gives the size of the new
engine by part and of the whole image of variant A. The engine is three
times smaller than before, but four of them are still larger than the
device, so there is still no place and route of the whole design.

Method
------

The engine was synthesized alone, with its parts kept apart, from the tree
of commit ``7872990``:

::

    tests/engine/area.sh A seeding_engine build/area_A rtl
    tests/engine/area.sh B seeding_engine build/area_B rtl

that is ``read_slang --keep-hierarchy`` and ``synth_ecp5 -nowidelut
-noflatten`` with yosys 0.69. Sites are LUT4 plus two per CCU2C and six per
DPR16X4, the figure that nextpnr reports as "Total LUT4s".

Engine by part
--------------

=========================  =====  =======  =====  ======  ===  ======  =======
Part, variant A            Inst.  LUT4     CCU2C  FF      DPR  DP16KD  Sites
=========================  =====  =======  =====  ======  ===  ======  =======
step stage                 1      7,501    819    3,493   0    0       9,139
line windows               6      5,396    0      594     0    0       5,396
line units                 2      4,000    616    2,884   0    0       5,232
bin layers                 5      3,794    0      1,197   402  14      6,206
line stage (queue, rest)   1      1,709    79     834     112  0       2,539
seed store                 1      571      77     769     0    8       725
drift tables, middle list  7      184      0      138     20   6       304
top level                  1      217      12     243     0    0       241
Total                             23,372   1,603  10,152  534  28      29,782
=========================  =====  =======  =====  ======  ===  ======  =======

Variant B has eight step lanes and four line units:

=========================  =====  =======  =====  ======  ===  ======  =======
Part, variant B            Inst.  LUT4     CCU2C  FF      DPR  DP16KD  Sites
=========================  =====  =======  =====  ======  ===  ======  =======
step stage                 1      18,072   1,848  7,691   0    0       21,768
line units                 4      8,288    1,268  5,908   0    0       10,824
line windows               12     10,792   0      1,188   0    0       10,792
line stage (queue, rest)   1      5,522    108    834     112  0       6,410
bin layers                 5      4,233    0      1,225   402  28      6,645
seed store                 1      1,442    85     769     0    16      1,612
rest                       8      404      12     381     20   6       548
Total                             48,753   3,321  17,996  534  50      58,599
=========================  =====  =======  =====  ======  ===  ======  =======

The step stage is the largest part. Each lane holds its step's pair masks,
the next bin with its pairs and the bin after it, so that a bin with one
pair costs one cycle, and it chooses them through shifters on the bin index.
The three windows of a line unit cut 61 to 65 bins out of 256 at any bin
offset, 900 LUT4 each, as design review case 27 foresaw. The bin layers
keep the four bin spaces of every cell in LUT RAM addressed by the space, so
a space costs no flip-flop.

Whole image of variant A
------------------------

``flow/synth.sh A`` (yosys 0.69, ``read_slang``, ``synth_ecp5 -nowidelut``)
on the same tree took 51 minutes on a machine shared with other runs, and
``flow/pnr.sh pack`` then packed it with nextpnr-ecp5 (``--85k --package
CABGA554 --speed 7`` with both constraint files):

::

    Info:     Total LUT4s:     143845/83640   171%
    Info:               DP16KD:     220/    208   105%
    Info:           TRELLIS_FF:   54928/  83640    65%
    Info:         TRELLIS_COMB:  149117/  83640   178%

============================  ===================  ===================
Quantity                      Earlier engine       Coincidence engine
                              (``deab943``)        (``7872990``)
============================  ===================  ===================
LUT4 sites                    370,373 (4.4 x)      143,845 (1.72 x)
Flip-flops                    107,280 (1.28 x)     54,928 (0.66 x)
DP16KD                        92                   220 (1.06 x)
============================  ===================  ===================

The same run on the tree of ``f158d3a``, after the last changes of the
stages, the store, the router and the transmitter of this round, took 42
minutes and packs to 145,214 LUT4 sites (173%), 232 DP16KD (111%) and 58,923
flip-flops (70%):

::

    Info:     Total LUT4s:     145214/83640   173%
    Info:               DP16KD:     232/    208   111%
    Info:           TRELLIS_FF:   58923/  83640    70%

At ``7872990`` four engines take 119,128 sites of the 143,845, and the shell
the other 24,700: receive banks, transmitters, router, merger, sequencer and record.
Block RAM is now over the device as well. The router holds its queues' hit
data in 72 DP16KD, the transmitter its seed buffer in 24 and the receive
banks their decode tables and deskew buffers in 24 (run records "Core
out-of-context timing" and "Link out-of-context timing"), and the engines
use 28 each in variant A.

Whole image of variant B
------------------------

``flow/synth.sh B`` on the tree of ``925d526`` (the engine and shell of
``f158d3a``) took 81 minutes and packs to

::

    Info:     Total LUT4s:     256182/83640   306%
    Info:               DP16KD:     320/    208   153%
    Info:           TRELLIS_FF:   93947/  83640   112%

so variant B synthesizes, at three times the device.

What a fit needs
----------------

To fit at about 85% of the device, four engines and the shell must come to
about 71,000 sites, so an engine must shrink to about 11,500, 39% of its
present size, with the shell as it is. The step stage and the line stage are
three quarters of the engine. Neither shrinks that far by local work: the
step lanes keep one pair per cycle only through their look-ahead state, and
the line units need three windows each. The next round must share the line
units and their windows between engines, or change the step rule so that a
lane needs less state, and take the router's queues back from block RAM.
Variant B, at 58,599 sites per engine, is further away.

Not run
-------

No part of the engine was placed alone in this record (the stages' own run
records give their timing). The
parts were measured on the tree of ``7872990``, before the last changes of
the step stage, line stage, seed store, router and transmitter of this round,
and only the whole image was synthesized again at ``f158d3a``.

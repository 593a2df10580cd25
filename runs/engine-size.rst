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

Second round of reductions
--------------------------

The bin layers, the step stage, the line stage, the seed store, the merger
and the router were then reworked one by one without a change of behaviour
(run records "Bin layers of the coincidence engine", "Step stage
out-of-context timing", "Line stage of the coincidence engine", "Seed store
and merger of the coincidence engine" and "Core out-of-context timing"). The
engine of A, measured by part with the same command on the tree of
``9c94508``:

=========================  =====  =======  =====  ======  ===  ======  =======
Part, variant A            Inst.  LUT4     CCU2C  FF      DPR  DP16KD  Sites
=========================  =====  =======  =====  ======  ===  ======  =======
step stage                 1      7,875    660    3,723   0    0       9,195
line windows               6      5,124    0      792     0    0       5,124
line units                 2      3,715    594    2,778   0    0       4,903
bin layers                 5      902      0      711     420  14      3,422
line stage (queue, rest)   1      1,749    57     910     112  0       2,535
seed store                 1      563      79     771     0    8       721
drift tables, middle list  7      184      0      138     20   6       304
top level                  1      205      12     241     0    0       229
Total                             20,317   1,402  10,064  552  28      26,433
=========================  =====  =======  =====  ======  ===  ======  =======

Only the bin layers shrank much (6,206 to 3,422 sites), because every cell
had its own write word. The step and line stages gained little: the step
stage front cuts its windows with shifters (about 5,000 sites with the band
logic) and each lane needs about 1,000, and a line unit's three windows take
2,560 of its 5,000 sites.

``flow/synth.sh A`` and ``flow/pnr.sh pack`` on the same tree took 31 minutes
and gave

::

    Info:     Total LUT4s:     134543/83640   160%
    Info:           RAM LUTs:  10452/10455    99%
    Info:               DP16KD:     184/    208    88%
    Info:           TRELLIS_FF:   55107/  83640    65%

so the image of A is 1.61 times the device in LUT4 sites (1.73 at
``f158d3a``) and now fits in block RAM, because the router keeps most of its
queues in LUT RAM (72 to 24 DP16KD). That move fills the distributed RAM:
the image uses 2,613 DPR16X4, the device's whole supply of RAM-capable
slices, so no further storage can move from block RAM into LUT RAM. The
register port, SRAM controller and spy copier came in after ``9c94508`` and
add about 4,400 sites by their own out-of-context runs (run record "Register
port and spy copier").

Variant B on the same tree took 66 minutes and packs to 242,029 LUT4 sites
(2.89 times the device, 3.06 before), 272 DP16KD, 90,011 flip-flops (1.08
times) and 10,708 RAM LUTs (1.02 times).

What a fit needs
----------------

To fit at about 85% of the device, four engines and the shell must come to
about 71,000 sites. The shell alone is now about 33,000 (merger 13,900,
router 7,200, receive banks 4,700, transmitters 2,700, register port and spy
4,400), so even with a merger of 6,000 an engine must come to about 11,000
sites, 42% of its present 26,433. The per-unit work of this round shows that
the present rules do not get there by local changes. The line unit needs
three windows cut at any bin offset, every cycle, and the step lanes need
their look-ahead state to test one pair per cycle. Coarser bit arrays do not
help enough either: 32 u stereo bins lose 6.6 points of efficiency in A, and
32 u axial bins with one more lane save about 2,200 sites per engine of A for
0.1 point (run record "Lean engine rules study"). A fit needs other engine
rules, for example a line test whose windows are cut once per step and
shared by the step's candidates (design review case 27), and a merger whose
order comes from ranks given at arrival. Variant B, at about 55,000 sites
per engine, is further away.

Not run
-------

No part of the engine was placed alone in this record (the stages' own run
records give their timing). The first tables were measured on the tree of
``7872990`` and the whole image synthesized again at ``f158d3a``. In the
second round only the engine of A was measured by part, at ``9c94508``, and
the whole images of both variants were synthesized and packed on that tree,
before the register port, the SRAM controller and the spy copier were
connected. The step stage that reads its windows by address and the merger
that orders its seeds by rank were not in that tree.

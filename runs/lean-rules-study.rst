Lean engine rules study
=======================

Most of the engine's area follows from the resolution of its bit arrays. Each
line unit cuts three windows of 61 to 65 bins out of the 256-bin stereo
arrays and searches 61 positions in six offset classes, and each step lane
holds 52-bin masks of the axial arrays and walks its pairs through shifters
on the bin index (run record "Engine size", design review case 27). Bins of
32 u instead of 16 u roughly halve those widths. We measured with the model
what such bins cost in efficiency and load, and estimated the area they
would save, so that the engine's next rules can be chosen. Nothing in the
RTL changes, and the new rules are study options of the model only
(specification, section Study options: coarser bit arrays).

Study options
-------------

=====================  ======================================================  ==============================
Option                 Model settings                                          Rule
=====================  ======================================================  ==============================
stereo 32 u            ``stereo_bin=32``, ``line_dj3=2``, ``line_dj1=3``       line test on 32 u stereo bins
axial 32 u             ``axial_bin=32``                                        circle steps on 32 u axial bins
both                   all four                                                both of the above
=====================  ======================================================  ==============================

A 32 u bin is one side of a cell, so a slot still has at most one solution
in a bin. The stereo arrays keep one bit per bin with slot 0's solution
first, and the line unit looks at 31 positions (``j`` from -15 to 15)
instead of 61. ``E23`` is ``32*dj3`` plus a part from -62 to 62, so the
exact ``|E23| <= 28`` admits ``|dj3|`` up to 2 and ``|E12| <= 40`` admits
``|dj1|`` up to 3. The option searches exactly these ranges, which gives
twelve offset classes instead of six. With 16 u bins the same argument needs
3 and 4, against the 1 and 2 of the rules (design review case 20).

The step of a 32 u axial array takes the bins of the same 13 cells (26 bins
in A, 34 in B) and the bin pairs with

::

    ceil((2*x2 - T_R - 62) / 32)  <=  i + o  <=  floor((2*x2 + T_R) / 32)

that is 3 or 4 sums in A (5 or 6 with 16 u bins) and 7 or 8 in B (13 or 14).
A band of 32 u bins reaches 32 u further in ``x1 + x3``, so a step has more
pairs, and the exact circle test removes them.

The model tests ``tests/model/test_study_bins.py`` check that the study code
at 16 u gives what the rules give, that every bin pair able to hold a
solution pair within ``T_R`` is in the band, and that the offsets above are
the widest that the bounds admit. Ten errors planted by hand in the study
code were each caught by them. The rules themselves did not change: ``make
model-test`` passes (329 tests), ``make model-planted`` catches 31 of 31, and
``seeder.vectors`` writes files identical to ``tests/cases``.

Method
------

Every run is on the same events (seed 1), with the model at ``e67098b``:

::

    PYTHONPATH=model python3 -m seeder.efficiency --variant A --events 20000 --jobs 3 --seed 1 \
        --set stereo_bin=32 --set line_dj3=2 --set line_dj1=3 --json AS.json --paired A0.json

``--paired`` compares the found tracks one by one with an earlier run on the
same events (here ``A0.json``, the run without ``--set``). The change is
(gained - lost) / tracks, and its error is sqrt(gained + lost) / tracks, which
is much smaller than the binomial error of either run when few tracks
change. The main rows have 20,000 events. The rows with ``P`` and ``L`` one
step smaller and larger have 5,000 events, against a 5,000-event run of the
rules. The line test losses are split by what the track's own stereo hits
would give: outside the exact bounds, their bins outside the searched
offsets, or inside both, so that another coincidence or a solution of the
other slot was chosen ("choice").

Results
-------

=====  ===========  ================  ===================  ================
Var.   Option       Efficiency        Against the rules    Tracks gained,
                                                           lost
=====  ===========  ================  ===================  ================
A      rules        0.6705 +- 0.0014
A      stereo 32 u  0.6050 +- 0.0015  -0.0655 +- 0.0014    7,122, 14,038
A      axial 32 u   0.6641 +- 0.0015  -0.0064 +- 0.0004    618, 1,291
A      both         0.5994 +- 0.0015  -0.0711 +- 0.0014    7,153, 14,660
B      rules        0.4672 +- 0.0015
B      stereo 32 u  0.4410 +- 0.0015  -0.0262 +- 0.0013    8,641, 11,403
B      axial 32 u   0.4659 +- 0.0015  -0.0013 +- 0.0004    914, 1,055
B      both         0.4395 +- 0.0015  -0.0277 +- 0.0014    8,844, 11,759
=====  ===========  ================  ===================  ================

Lost tracks by the first cause along the chain (105,518 tracks in A and
105,269 in B):

=================  ======  ======  ======  ======  ======  ======  ======  ======
Cause              A       A       A       A       B       B       B       B
                   rules   stereo  axial   both    rules   stereo  axial   both
=================  ======  ======  ======  ======  ======  ======  ======  ======
hit inefficiency   1,026   1,040   1,023   1,035   898     917     893     912
truncation         418     430     411     422     415     427     416     427
bin overflow       1,160   1,160   1,160   1,160   1,129   1,129   1,129   1,129
pair overflow      1,974   1,977   4,827   4,830   5,802   5,806   8,297   8,312
circle test        199     233     343     404     271     295     367     400
queue overflow     0       0       0       0       6,048   6,010   4,151   4,125
line overflow      1,544   1,534   415     424     248     258     409     417
line test          2,994   14,326  2,872   13,885  3,033   12,593  2,955   12,360
of which choice    2,518   14,319  2,420   13,878  2,587   12,587  2,519   12,354
store overflow     0       0       0       0       1,037   195     936     170
merge overflow     1,403   670     1,141   487     11,499  8,751   11,199  8,436
lost in merging    24,042  20,306  23,241  19,620  25,704  22,465  25,473  22,311
=================  ======  ======  ======  ======  ======  ======  ======  ======

Middle overflow takes 6 tracks in A and 3 in B in every run. The circle
test row grows with the axial option because more side combinations of a
track's hits fall in the band and fail the test, which moves a few losses
from later causes into this row.

Load per engine and event, mean and 99.9th percentile:

==============  ===========  ===========  ===========  ===========  ===========  ===========
Quantity        A rules      A stereo     A axial      B rules      B stereo     B axial
==============  ===========  ===========  ===========  ===========  ===========  ===========
pairs           41.5, 270    41.5, 270    55.9, 360    122.4, 791   122.4, 791   138.5, 893
tested pairs    40.1, 138    40.1, 138    51.6, 138    108.4, 260   108.4, 260   118.4, 260
pair cycles     17.9, 59     17.9, 59     21.2, 68     28.5, 94     28.5, 94     30.9, 103
candidates      24.9, 96     24.9, 96     23.8, 79     70.5, 212    70.5, 212    68.0, 192
seeds           9.2, 56      7.7, 46      8.9, 53      20.2, 105    17.0, 83     19.9, 104
==============  ===========  ===========  ===========  ===========  ===========  ===========

With both options the loads are those of the axial option, except the seeds
(7.4 and 44 in A, 16.8 and 82 in B).

The stereo option loses 6.6 points in A and 2.6 in B, all in the line test.
Of the 14,326 line test losses of A, 14,319 are tracks whose own stereo hits
pass the exact bounds and lie within the searched offsets, so the unit chose
another coincidence. A 32 u bin holds twice the solutions of a 16 u bin, so a
chance coincidence of three layers within the window becomes about four
times as likely at every offset class, and the one coincidence that the rule
takes is more often the wrong one. Fewer seeds then reach the merger, which
lowers the merge losses but does not make up for it.

The axial option tests about a third more pairs (55.9 against 41.5 in A),
and with the same ``P`` the pair overflow takes 2,850 more tracks in A and
2,500 more in B. It loses 0.64 points in A and 0.13 in B. One more step lane
recovers most of it (table below and the runs with one more lane).

Step lanes and line units
-------------------------

5,000 events, seed 1, model at ``e67098b``, each against the 5,000-event run
of the rules:

The table of these rows is not filled in yet.

One more step lane, 20,000 events:

Not filled in yet.

Area estimate
-------------

The parts were synthesized alone with yosys 0.69 (``read_slang``,
``synth_ecp5 -nowidelut``) from the tree of ``e67098b``, in scratch copies
that are not committed. Sites are LUT4 plus two per CCU2C. No part was
placed.

* Line windows. A copy of ``engine_line_window`` with the array size as a
  parameter gives 2,564 sites for the three windows of a unit of the rules
  (65, 61 and 63 bins from 256) and 1,127 for those of the stereo option
  (37, 31 and 35 bins from 128), one shifter level less and half the width.
* Search and choice. A copy of the line unit's class search, lowest-position
  chain and bin addresses with the position count and offset reaches as
  parameters gives 1,728 sites for the rules (61 positions, six classes) and
  1,495 for the stereo option (31 positions, twelve classes). The
  classes double while the positions halve, so this part barely shrinks.
* Step stage. ``engine_steps`` with a window of 3 cells and ``T_R`` of 12
  (A) or 4 cells and 44 (B) has lane masks of 28 and 36 bins and band spans
  of 4 and 8, the widths that 32 u bins give in A and B (26 and 34 bins).
  It takes 6,417 sites in A and 12,821 in B, against 9,589 and 21,927 for
  the stage of the rules in the same flow, and 7,321 and 13,842 with one
  more lane. The stand-in still shifts a 384-bit array and decodes four
  bins per cell, so it overstates a real 32 u stage somewhat.

Scaling the engine parts of the run record "Engine size" (``7872990``) by
these ratios:

========================  ==========  ==========  =================  =================
Option                    A engine    Change      B engine           Change
========================  ==========  ==========  =================  =================
rules                     29,782                  58,599
stereo 32 u               26,292      -3,490      51,619             -6,980
axial 32 u                26,759      -3,023      49,559             -9,040
axial 32 u, one more      27,620      -2,162      50,573             -8,026
lane
both                      23,269      -6,513      42,579             -16,020
========================  ==========  ==========  =================  =================

The stereo option also halves the stereo bit arrays in the bin layers and
the 3 x 256 bits that every unit reads, and the axial option the axial
arrays that feed the step stage. These savings were not estimated and are
small beside the rows above.

Four engines of A with both options would save about 26,000 of the 145,214
LUT4 sites of the image at ``f158d3a`` (run record "Engine size"), which
leaves about 119,000, 1.42 times the device, against the 71,000 aimed for.

Which option
------------

Not decided yet.

Not run
-------

No part of either option was written in RTL, placed or timed, so no Fmax is
known. Fewer shifter levels and shorter chains should help the line stage
(67.5 MHz in A) and the step lanes (100.7 MHz), but that is unmeasured. The
area figures are from stand-ins and scaled to the engine record, not from a
synthesis of the engine. The rows with ``P`` and ``L`` changed have 5,000
events. Other line rules at 32 u, for example testing the two best
coincidences of a candidate, were not tried.

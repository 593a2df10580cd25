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
pairs, and the exact circle test removes them. Like the band of the rules,
this one also admits, at its upper end, bin pairs with a minus-side bin
whose lowest sum lies one or two units above ``2*x2 + T_R``. The model tests
find such pairs for both bin widths, so the specification's "exactly" for
the band holds only up to them. They are tested and fail.

The model tests ``tests/model/test_study_bins.py`` check that the study code
at 16 u gives what the rules give, that every bin pair able to hold a
solution pair within ``T_R`` is in the band, and that the offsets above are
the widest that the bounds admit. Ten errors planted by hand in the study
code were each caught by them. The rules themselves did not change. At
``abc5389`` ``make model-test`` passes (332 tests), ``make model-vectors``
reproduces every committed vector, case and table, and ``make
model-planted`` catches 31 of 31 planted errors.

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

The stereo option loses 6.6 points in A and 2.6 in B, through the line test.
Of the 14,326 line test losses of A, 14,319 are tracks whose own stereo hits
pass the exact bounds and lie within the searched offsets, so the unit chose
another coincidence, or a bin showed the other slot's solution. A 32 u bin
holds twice the solutions of a 16 u bin, and the window has half the
positions, so we expect a chance coincidence of the three layers to be about
four times as likely in every offset class. The one coincidence that the
rule takes is then more often the wrong one (5.7 times as often in A).
Fewer seeds reach the merger, which lowers the merge losses but does not
make up for it.

The axial option tests about a third more pairs (55.9 against 41.5 in A),
and with the same ``P`` the pair overflow takes 2,850 more tracks in A and
2,500 more in B. It loses 0.64 points in A and 0.13 in B. One more step lane
recovers most of it (table below and the runs with one more lane).

Step lanes and line units
-------------------------

5,000 events, seed 1, model at ``e67098b``, each against the 5,000-event run
of the rules:

====  ===========================  =======  ==========  =================  ============================
Var.  Option                       Change   Efficiency  Against the rules  Largest change in the losses
====  ===========================  =======  ==========  =================  ============================
A     rules                        none     0.6747
A     rules                        ``P`` 3  0.6693      -0.0054 +- 0.0007  pair overflow 445 to 1,101
A     rules                        ``P`` 5  0.6757      +0.0010 +- 0.0005  pair overflow 445 to 212
A     rules                        ``L`` 1  0.6169      -0.0578 +- 0.0018  line overflow 376 to 3,597
A     rules                        ``L`` 3  0.6805      +0.0058 +- 0.0007  line overflow 376 to 6
A     stereo 32 u                  none     0.6100      -0.0647 +- 0.0028  line test 747 to 3,591
A     stereo 32 u                  ``P`` 3  0.6053      -0.0694 +- 0.0028  line test 747 to 3,505
A     stereo 32 u                  ``P`` 5  0.6103      -0.0644 +- 0.0028  line test 747 to 3,601
A     stereo 32 u                  ``L`` 1  0.5585      -0.1162 +- 0.0030  line overflow 376 to 3,626
A     stereo 32 u                  ``L`` 3  0.6143      -0.0604 +- 0.0028  line test 747 to 3,679
A     axial 32 u                   none     0.6670      -0.0076 +- 0.0008  pair overflow 445 to 1,167
A     axial 32 u                   ``P`` 3  0.6487      -0.0260 +- 0.0013  pair overflow 445 to 2,307
A     axial 32 u                   ``P`` 5  0.6731      -0.0016 +- 0.0007  pair overflow 445 to 612
A     axial 32 u                   ``L`` 1  0.6140      -0.0607 +- 0.0019  line overflow 376 to 2,936
A     axial 32 u                   ``L`` 3  0.6692      -0.0055 +- 0.0008  pair overflow 445 to 1,152
A     both                         none     0.6040      -0.0707 +- 0.0028  line test 747 to 3,479
A     both                         ``P`` 3  0.5863      -0.0884 +- 0.0029  line test 747 to 3,277
A     both                         ``P`` 5  0.6087      -0.0660 +- 0.0028  line test 747 to 3,534
A     both                         ``L`` 1  0.5559      -0.1187 +- 0.0031  line overflow 376 to 2,987
A     both                         ``L`` 3  0.6058      -0.0689 +- 0.0028  line test 747 to 3,499
A     stereo 32 u, ``dj`` 1 and 2  none     0.6110      -0.0637 +- 0.0027  line test 747 to 3,549
A     16 u, ``dj`` 3 and 4         none     0.6727      -0.0019 +- 0.0007  line test 747 to 881
B     rules                        none     0.4705
B     rules                        ``P`` 7  0.4686      -0.0019 +- 0.0007  pair overflow 1,370 to 1,874
B     rules                        ``P`` 9  0.4728      +0.0024 +- 0.0006  pair overflow 1,370 to 1,037
B     rules                        ``L`` 3  0.4592      -0.0113 +- 0.0011  line overflow 48 to 1,357
B     rules                        ``L`` 5  0.4709      +0.0004 +- 0.0002  line overflow 48 to 1
B     stereo 32 u                  none     0.4449      -0.0256 +- 0.0027  line test 710 to 3,129
B     stereo 32 u                  ``P`` 7  0.4438      -0.0266 +- 0.0028  line test 710 to 3,098
B     stereo 32 u                  ``P`` 9  0.4467      -0.0237 +- 0.0028  line test 710 to 3,152
B     stereo 32 u                  ``L`` 3  0.4355      -0.0350 +- 0.0028  line test 710 to 2,815
B     stereo 32 u                  ``L`` 5  0.4451      -0.0254 +- 0.0027  line test 710 to 3,147
B     axial 32 u                   none     0.4699      -0.0005 +- 0.0008  pair overflow 1,370 to 1,996
B     axial 32 u                   ``P`` 7  0.4683      -0.0022 +- 0.0010  pair overflow 1,370 to 2,656
B     axial 32 u                   ``P`` 9  0.4734      +0.0029 +- 0.0009  pair overflow 1,370 to 1,508
B     axial 32 u                   ``L`` 3  0.4586      -0.0119 +- 0.0013  line overflow 48 to 1,374
B     axial 32 u                   ``L`` 5  0.4712      +0.0008 +- 0.0008  pair overflow 1,370 to 1,990
B     both                         none     0.4439      -0.0266 +- 0.0028  line test 710 to 3,053
B     both                         ``P`` 7  0.4419      -0.0286 +- 0.0028  line test 710 to 2,996
B     both                         ``P`` 9  0.4462      -0.0242 +- 0.0028  line test 710 to 3,088
B     both                         ``L`` 3  0.4341      -0.0364 +- 0.0028  line test 710 to 2,782
B     both                         ``L`` 5  0.4446      -0.0258 +- 0.0028  line test 710 to 3,081
B     stereo 32 u, ``dj`` 1 and 2  none     0.4451      -0.0254 +- 0.0027  line test 710 to 3,097
B     16 u, ``dj`` 3 and 4         none     0.4695      -0.0010 +- 0.0006  line test 710 to 827
====  ===========================  =======  ==========  =================  ============================

The 5,000 events are the first 5,000 of the 20,000-event runs, because the
generator seeds each chunk of 250 events from the run seed and the chunk
number. No change of ``P`` or ``L`` brings the stereo option back. Its best
rows (``L`` of 3 in A, ``P`` of 9 in B) still lose 6.0 and 2.4 points. The
axial option is held back by the step lanes. ``P`` of 5 in A and 9 in B
bring it to -0.0016 +- 0.0007 and +0.0029 +- 0.0009 against the rules,
while a third line unit helps it less than it helps the rules in A (0.21
points against 0.58). One line unit fewer costs 5 to 6 points in A and about
1 in B with any bins. The last two rows of each variant show that the offset
ranges are not the cause. The rules with the covering
ranges of 3 and 4 lose 0.19 points in A and 0.10 in B, and the stereo option
with the ranges of the rules (1 and 2) loses as much as with 2 and 3.

One more step lane, 20,000 events (``--set p=5`` in A and ``--set p=9`` in
B, with and without ``--set axial_bin=32``):

=====  ======================  ================  ===================  ================
Var.   Rows                    Efficiency        Against the rules    Pair overflow
=====  ======================  ================  ===================  ================
A      rules, ``P`` 5          0.6717 +- 0.0014  +0.0011 +- 0.0002    955
A      axial 32 u, ``P`` 5     0.6695 +- 0.0014  -0.0011 +- 0.0003    2,670
B      rules, ``P`` 9          0.4693 +- 0.0015  +0.0021 +- 0.0003    4,434
B      axial 32 u, ``P`` 9     0.4684 +- 0.0015  +0.0012 +- 0.0005    6,342
=====  ======================  ================  ===================  ================

Against the rules with the same extra lane, the axial option loses 0.22
points in A (-0.0022 +- 0.0003) and 0.09 in B (-0.0009 +- 0.0004). With one
more lane it tests 53.3 pairs per engine and event in A (170 at the 99.9th
percentile) and 121.1 in B (288).

Area estimate
-------------

We synthesized stand-ins for the parts that the bin width sets, alone, with
yosys 0.69 (``read_slang``, ``synth_ecp5 -nowidelut``) from the RTL of
``9129f2d``, which this branch does not change. The stand-ins are scratch
copies and are not committed. Sites are LUT4 plus two per CCU2C.

==================================  ===============  ===============  ===============
Part (sites)                        Rules            Stereo 32 u      Axial 32 u
==================================  ===============  ===============  ===============
three windows of a line unit        2,564            1,127
search and choice of a line unit    1,728            1,495
step stage of A, ``P`` 4 and 5      9,589, 10,697                     6,417, 7,321
step stage of B, ``P`` 8 and 9      21,927                            12,821, 13,842
==================================  ===============  ===============  ===============

* Windows. ``engine_line_window`` with the array size as a parameter, for
  65, 61 and 63 bins out of 256 (the rules) and 37, 31 and 35 bins out of
  128 (the stereo option). A 128-bin array needs one shifter level less, and
  every level is about half as wide.
* Search and choice. The line unit's class search, lowest-position chain and
  bin addresses, with the position count and the offset reaches as
  parameters: 61 positions in six classes against 31 positions in twelve.
  The classes double while the positions halve, so this part barely
  shrinks. With the ranges of the rules (1 and 2) at 32 u it would take 943.
* Step stage. ``engine_steps`` itself, with a window of 3 cells and ``T_R``
  of 12 (A) or 4 cells and 44 (B) in its package, has lane masks of 28 and
  36 bins and bands of 4 and 8 sums, the widths that 32 u bins give (26 and
  34 bins). It still shifts a 384-bit array and decodes four bins per cell,
  so it overstates a real 32 u stage somewhat. The stage of the rules gives
  9,589 and 21,927 sites in the same flow, as in the run record "Step stage
  out-of-context size and timing".

Scaling the engine parts of the run record "Engine size" (``7872990``) by
these ratios:

========================  ==========  ==========  ==========  ==========
Option                    A engine    Change      B engine    Change
========================  ==========  ==========  ==========  ==========
rules                     29,782                  58,599
stereo 32 u               26,292      -3,490      51,619      -6,980
axial 32 u                26,759      -3,023      49,559      -9,040
axial 32 u, one more      27,620      -2,162      50,573      -8,026
lane
both                      23,269      -6,513      42,579      -16,020
========================  ==========  ==========  ==========  ==========

The stereo option also halves the stereo bit arrays in the bin layers and
the 3 x 256 bits that every unit reads, and the axial option the axial
arrays that feed the step stage. These savings were not estimated and are
small beside the rows above.

Four engines of A with both options would save about 26,000 of the 145,214
LUT4 sites of the image at ``f158d3a`` (run record "Engine size"), which
leaves about 119,000, 1.42 times the device, against the 71,000 aimed for.

Which option
------------

The axial option with one more step lane is the only row that keeps the
efficiency within the error of today. A gives 0.6695 +- 0.0014 with ``P`` of
5 against 0.6705 +- 0.0014, and B 0.4684 +- 0.0015 with ``P`` of 9 against
0.4672 +- 0.0015. The paired comparison still shows a small loss in A
(-0.0011 +- 0.0003), so the option is not free, only smaller than the
statistical error of a 20,000-event run. It saves about 2,200 sites per
engine of A (7%, about 8,600 for the four engines) and 8,000 per engine of
B. Without the extra lane it saves about 3,000 and 9,000 sites but loses
0.64 points in A.

The stereo option saves the most of the two in A (about 3,500 sites per
engine), but it loses 6.6 points in A and 2.6 in B, and no ``P`` or ``L``
tried, nor the narrower offsets of the rules, brings it back. Its loss is
in the rule that takes one coincidence per candidate, not in the bins as
such, so a 32 u stereo array would need another choice, for example the
two best coincidences tested exactly, which this study did not try. The
same rule is why wider offsets do not help at 16 u either: the covering
ranges of 3 and 4 lose 0.19 points (5,000 events) because their wider
classes admit more chance coincidences than they recover tracks. Both
options together take the stereo option's loss.

We therefore propose the axial 32 u bins with one more step lane as the
only candidate for the next rules. It leaves the engine of A at about
27,600 sites, far from the 11,500 that the image needs (README, known issue
2), so it can only be one step among several.

Not run
-------

No part of either option was written in RTL, so no Fmax is known. The only
placement was the step stage stand-in of A with five lanes (``nextpnr-ecp5
--85k --package CABGA554 --speed 7 --out-of-context --placer static --freq
107 --seed 1``): 7,321 LUT4 sites and 101.46 MHz against 107, with a 9.86
ns path from a lane's pair register into the circle test bounds, 6.56 ns of
it routing. The stage of the rules reached 100.7 MHz in the same flow, so
the narrower masks do not by themselves close its timing. Whether a 128-bin
window helps the line stage (67.5 MHz in A) is unmeasured. The area figures
are from stand-ins scaled to the engine record, not from a synthesis of the
engine. The rows with ``P`` and ``L`` changed have 5,000 events. Other line
rules at 32 u, for example testing the two best coincidences of a
candidate, were not tried.

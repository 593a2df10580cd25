Model efficiency run
====================

Both variants were run on 20000 generated events each with the starting
parameter set of the specification, with the model at commit ``71aa1c9``:

::

    PYTHONPATH=model python3 -m seeder.efficiency --variant A --events 20000 --jobs 12 --seed 1
    PYTHONPATH=model python3 -m seeder.efficiency --variant B --events 20000 --jobs 12 --seed 1

``make model-efficiency`` repeats both and fails while a target is missed.
Each event is generated for a board drawn at random, dealt to the lanes as
the upstream transmitter does, and run through the router, the engines and
the merger. Neither variant reaches its target.

Results
-------

=============================  ==================  ==================
Quantity                       A                   B
=============================  ==================  ==================
Tracks in the denominator      105518              105269
Efficiency                     0.5163 +- 0.0015    0.3397 +- 0.0015
Target                         0.98                0.95
Fake rate (of output seeds)    0.430 (of 95530)    0.653 (of 103103)
Hits per event                 165.1               165.0
Events over 192 hits           7.3%                7.7%
Hits lost to truncation        0.70 per event      0.75 per event
Tested pairs per engine, mean  16.8                27.8
Fake candidates                87%                 93%
Fake candidates with a seed    30%                 28%
=============================  ==================  ==================

The error is the binomial error of the efficiency. A fake candidate is one
whose three axial hits are not all from one signal track, and the last row
counts those that reached a line unit. The measured ratio of tested pairs,
B over A, is 1.65 (1.68 for all enumerated pairs), against the 1.81 that the
specification estimates from cell pairs.

Truncation is four times more frequent than the specification's Poisson
estimate of 1.8%, and seven times more hits are lost (0.70 per event against
0.10). The hits of a track arrive together, six at a time, so the hit count
per event spreads much more widely than a Poisson count of the same mean.
The truncated events are also the ones with many tracks, so truncation
costs 2.3% of the tracks although it drops only 0.42% of the hits. Together
with the hit inefficiency that is 3.3% in variant A, more than its whole
loss budget of 2%, whatever the engines do.

Lost tracks
-----------

Every lost track is given the first cause along the chain. "Wrong sides"
means that the circle test kept a drift-side combination other than the one
the track passed, and the line test then found no match.

==========================  ==============  ==============
Cause                       A               B
==========================  ==============  ==============
hit inefficiency            1022 (0.97%)    920 (0.87%)
truncation                  2465 (2.34%)    2621 (2.49%)
bin overflow                1130 (1.07%)    1087 (1.03%)
middle list overflow        5               2
pair overflow               906 (0.86%)     2242 (2.13%)
circle test failed          2               0
queue overflow              948 (0.90%)     7290 (6.93%)
line overflow               9664 (9.16%)    2546 (2.42%)
line solution limit         77 (0.07%)      179 (0.17%)
line test, wrong sides      10279 (9.74%)   15209 (14.45%)
line test, right sides      138 (0.13%)     77 (0.07%)
rank overflow               5               372 (0.35%)
lost in ranking             23403 (22.18%)  35755 (33.97%)
lost in merging             992 (0.94%)     1209 (1.15%)
==========================  ==============  ==============

No track was lost to a router queue or to the merger's limit of 32 seeds.

Engine load
-----------

Figures are per engine and event, tracks included. Pair cycles are the
cycles the middle list would need without the limit of 36, and line work is
the sum of the line-unit cycles ``n_c`` of the queued candidates. Line
cycles are the cycle after the last line unit goes idle.

=================  ============  ============  ============  ============
Quantity           A mean        A 99.9%       B mean        B 99.9%
=================  ============  ============  ============  ============
pairs              17.1          110           28.7          180
tested pairs       16.8          81            27.8          117
pair cycles        12.5          62            15.5          75
candidates         9.7           50            17.4          78
line work          33.1          231           52.3          252
line cycles        20.5          40            21.3          40
seeds              3.2           17            4.8           26
=================  ============  ============  ============  ============

Causes
------

The largest loss is in the ranker. Almost all candidates are fakes, and
about 30% of those that reach a line unit find a stereo match by accident.
A fake that shares a hit with a real track usually has the lower cost,
because it is the best of many accidental combinations while the real track
carries its full measurement error. The seeds that take a real track's hit
have a median ``|R|`` of 2 and ``|M|`` of 56 in variant A, against 5 and 127
for the real seeds they displace (9 and 50 against 14 and 147 in B). With
the noise switched off (a diagnostic run, below) variant A still loses 7.2%
in ranking, to seeds built from the hits of neighbouring tracks.

The second loss is the drift-side choice. Keeping only the combination with
the smallest ``|R|`` often picks a wrong one, because flipping two sides can
change ``R`` by less than its resolution (sigma 6.5 u measured) while moving
the stereo prediction by tens of u. In variant A 29% of the found tracks
carry a wrong combination, and 9.7% of all tracks are lost to one. Without
noise the wrong choice alone costs 17.4% in A and 26.5% in B, where ``R``
carries the impact parameter and the smallest ``|R|`` is no preference for
the right combination at all.

In variant A two line units are too few. The line work has a mean of 33 unit
cycles against 80 available, but its tail overflows in 14% of engine events
(45% of events) and costs 9% of the tracks. In variant B the candidate queue
of 32 overflows instead (7%).

For tracks with all six hits and the sides they really passed, the line
residual ``M`` has a sigma of 259, so ``T_L = 640`` is 2.5 sigma rather than
3 and 1.6% of such tracks fail it.

Parameter study
---------------

Each row is one run of 20000 events with the same seed, changing only the
listed parameters. ``F`` follows ``T_R`` by the prefilter rule.

=====  ==================================  ==================  ==========
Var.   Change                              Efficiency          Fake rate
=====  ==================================  ==================  ==========
A      none                                0.5163 +- 0.0015    0.430
A      T_R 20                              0.5243 +- 0.0015    0.416
A      T_L 400, T12 24, T23 16             0.4965 +- 0.0015    0.377
A      C_R 16                              0.5199 +- 0.0015    0.426
A      C_R 32                              0.5159 +- 0.0015    0.430
A      W2 400                              0.5313 +- 0.0015    0.409
A      K 3                                 0.5163 +- 0.0015    0.429
A      line keep 6                         0.5164 +- 0.0015    0.430
A      L 4                                 0.5416 +- 0.0015    0.429
A      T_R 20, W2 400, K 3, L 4            0.5533 +- 0.0015    0.396
B      none                                0.3397 +- 0.0015    0.653
B      C_R 0                               0.2992 +- 0.0014    0.694
B      C_R 4                               0.3456 +- 0.0015    0.647
B      T_R 64, F 2                         0.3489 +- 0.0015    0.635
B      T_L 400, T12 24, T23 16             0.3130 +- 0.0014    0.622
B      K 3                                 0.3397 +- 0.0015    0.653
B      line keep 6                         0.3398 +- 0.0015    0.653
B      L 8                                 0.3433 +- 0.0015    0.654
B      T_R 64, F 2, K 3, L 8               0.3515 +- 0.0015    0.635
=====  ==================================  ==================  ==========

With three slots per cell the bin losses vanish, but the extra hits add as
many losses in the later stages. Tighter stereo tolerances cut the fakes and
lose more real tracks to the line test than they save in ranking.

The noise was scaled for two diagnostic runs per variant (``--noise-scale``).
They only locate the cause and say nothing about the targets.

=====  ===========  ==================  ==========
Var.   Noise        Efficiency          Fake rate
=====  ===========  ==================  ==========
A      none         0.7317 +- 0.0014    0.042
A      half         0.6703 +- 0.0015    0.163
B      none         0.6121 +- 0.0015    0.096
B      half         0.5117 +- 0.0015    0.325
=====  ===========  ==================  ==========

Conclusion
----------

No parameter set within the specified algorithm comes near either target,
so the starting set stays in ``model/seeder/params.py`` and in the
specification. The best set tried for variant A (``T_R`` 20, ``W2`` 400,
``K`` 3, ``L`` 4) gains 3.7 points at the cost of two more line units per
engine. Even without noise the algorithm loses 27% of the tracks in variant
A and 39% in variant B, mostly to the drift-side choice and to the
one-seed-per-hit rule in the ranker. Reaching the targets needs a change to
the algorithm itself, not to its parameters.

Not covered: the efficiency is measured only on generated events with the
assumed detector numbers. The realign and reset paths of the links are not
part of this run.

Second attempt: revised seeding rules
-------------------------------------

The specification was revised after the first run. A candidate now keeps
its two best side combinations, the line match is chosen by
``S = |M| + 32*|E23|``, a stereo conflict costs a seed only that hit, a line
unit skips a candidate it cannot finish, the upstream truncation drops
overlap hits first, and the sizes became ``L`` 4 and 6, ``QUEUE`` 48 and 64
and ``T_L`` 1000. Both variants were run with the model at commit
``2948bfb`` and the parameter table of the revised specification, with the
same commands and seed as before. The winner table under Causes was added
to the run's output afterwards and comes from a repeat of the same runs,
which gave the same efficiencies.

Results
~~~~~~~

=============================  ==================  ==================
Quantity                       A                   B
=============================  ==================  ==================
Tracks in the denominator      105518              105269
Efficiency                     0.7034 +- 0.0014    0.4785 +- 0.0015
Loose efficiency               0.7652              0.6117
Target                         0.98                0.95
Fake rate (of output seeds)    0.421 (of 128191)   0.636 (of 138271)
Events over 192 hits           7.3%                7.7%
Hits lost to truncation        0.70 per event      0.75 per event
Found with combination 1       27042               22339
Found with a stereo hit gone   5721                5791
Fake candidates                87%                 93%
Fake candidates with a seed    40%                 36%
=============================  ==================  ==================

The loose figure counts a track when one output seed holds at least two of
its axial and two of its stereo hits, and it is given for information only. Combination 1 gave the match for 36%
of the found tracks in A and for 44% in B, so keeping the mirror
combination recovered most of the side-choice losses of the first run in A.
The overlap-first truncation brought the tracks lost to truncation from
2.3% to 0.4%, although the number of hits lost is unchanged.

Lost tracks
~~~~~~~~~~~

==========================  ==============  ==============
Cause                       A               B
==========================  ==============  ==============
hit inefficiency            994 (0.94%)     877 (0.83%)
truncation                  407 (0.39%)     423 (0.40%)
bin overflow                1160 (1.10%)    1129 (1.07%)
middle list overflow        6               3
pair overflow               1040 (0.99%)    2557 (2.43%)
circle test failed          2               0
queue overflow              35 (0.03%)      187 (0.18%)
line overflow               2507 (2.38%)    3176 (3.02%)
line solution limit         9               59 (0.06%)
line test, wrong sides      423 (0.40%)     3726 (3.54%)
line test, right sides      8               2
rank overflow               159 (0.15%)     2140 (2.03%)
lost in ranking             24042 (22.78%)  39857 (37.86%)
lost in merging             503 (0.48%)     757 (0.72%)
==========================  ==============  ==============

"Wrong sides" now means that neither kept combination is the one the track
passed. Nothing was lost to a router queue or to the merger's limit.

Engine load
~~~~~~~~~~~

=================  ============  ============  ============  ============
Quantity           A mean        A 99.9%       B mean        B 99.9%
=================  ============  ============  ============  ============
pairs              17.3          115           29.2          192
tested pairs       17.0          82            28.1          118
pair cycles        12.6          64            15.7          76
candidates         9.9           51            17.6          79
line work          34.7          292           60.6          440
line cycles        17.9          40            20.7          40
seeds              4.6           28            6.9           41
=================  ============  ============  ============  ============

Line work is now the sum over the queued candidates of ``n_c`` taken on the
union window of both combinations, so it is slightly larger than in the
first run for the same pairs.

Causes
~~~~~~

Ranking is still the loss. The run records, for every track lost in
ranking, the accepted seed that took its hit.

=================================  ==============  ==============
Winner                             A               B
=================================  ==============  ==============
fake                               22951 (95%)     38756 (97%)
another track's seed               1091            1101
shares two axial hits              12086 (50%)     19460 (49%)
shares one axial hit               9285 (39%)      15561 (39%)
shares only stereo hits            2671 (11%)      4836 (12%)
has the lower bucket               18607 (77%)     31661 (79%)
=================================  ==============  ==============

In half of the cases the winner is a near-copy of the track, two of its
axial hits and a noise hit in place of the third, mostly with the track's
own stereo hits. A winner that shares only stereo hits shares two of them,
so the track's seed fails the one-stereo-hit rule. The best of many such
near-copies has a smaller ``|R|`` than the track itself (median 3 against 6
in A), because ``R`` has a sigma of 6.5 u and a noise hit can sit anywhere
in the window. Near-copies with two axial and two stereo hits are what the
loose figure counts, which is why it is 6 to 13 points higher.

Without noise (diagnostic run, ``--noise-scale 0``) variant A reaches
0.9369 and still loses 4.1% in ranking, to seeds built from hits of
neighbouring tracks. Variant B reaches 0.8255 and loses 7.4% to wrong sides
and 8.5% in ranking. In B, ``R`` carries the impact parameter, so the two
combinations with the smallest ``|R|`` are often not the track's own.

=====  ===========  ==================  ==========
Var.   Noise        Efficiency          Fake rate
=====  ===========  ==================  ==========
A      none         0.9369 +- 0.0007    0.033
A      half         0.8497 +- 0.0011    0.136
B      none         0.8255 +- 0.0012    0.079
B      half         0.6788 +- 0.0014    0.283
=====  ===========  ==================  ==========

Third attempt: best parameter set within the revised rules
----------------------------------------------------------

Each row is one run of 20000 events with seed 1 and the model at commit
``2948bfb``, changing only the listed parameters from the revised table.
The hardware column says what the change costs per engine.

=====  ==================================  ========  ======  ==========================
Var.   Change                              Eff.      Fake    Hardware
=====  ==================================  ========  ======  ==========================
A      none                                0.7034    0.421
A      C_R 4                               0.6893    0.433   none
A      C_R 16                              0.6992    0.425   none
A      T_R 16                              0.7106    0.391   none
A      T_R 20                              0.7088    0.404   none
A      T_L 640                             0.7022    0.413   none
A      T12 32, T23 20                      0.7037    0.403   none
A      W2 440                              0.7079    0.410   none
A      W2 400                              0.7123    0.398   none
A      W2 360                              0.6968    0.395   none
A      K 3                                 0.7040    0.420   one more slot per cell
A      P 6                                 0.7046    0.421   two circle lanes
A      L 6                                 0.7087    0.420   two line units
A      QUEUE 64                            0.7034    0.421   16 queue entries
A      T_R 20, W2 400                      0.7172    0.382   none
A      T_R 20, W2 400, L 6, K 3, P 6,      0.7225    0.380   all of the above
       QUEUE 64
B      none                                0.4785    0.636
B      C_R 0                               0.4408    0.664   none
B      C_R 2                               0.4831    0.633   none
B      C_R 4                               0.4759    0.639   none
B      T_R 64 (F 2)                        0.4900    0.614   none, but cuts d0 at 15 mm
B      T_R 80                              0.4834    0.625   none
B      T_L 640                             0.4742    0.632   none
B      T12 32, T23 20                      0.4724    0.625   none
B      W2 440                              0.4840    0.626   none
B      W2 400                              0.4895    0.614   none
B      K 3                                 0.4781    0.635   one more slot per cell
B      P 10                                0.4788    0.636   two circle lanes
B      L 8                                 0.4808    0.636   two line units
B      QUEUE 96                            0.4786    0.636   32 queue entries
B      T_R 80, C_R 2, W2 400, L 8, K 3,    0.4964    0.602   all of the above
       P 10, QUEUE 96
=====  ==================================  ========  ======  ==========================

The statistical error is 0.0014 in A and 0.0015 in B. A third slot per cell
adds half again to the five binned layers of every bin space and gives the
pair enumerator more pairs to walk. ``W2`` below 426 u cuts the steepest
tracks, because a track with ``|cot theta| = 1.2`` and ``|z0| = 0.1 m`` has
``w2`` of 426 u. It still gains, because the narrower window removes more
fake matches than tracks. ``T_R`` of 64 in B is below the 65 u that an
impact parameter of 15 mm gives, so it loses the most displaced tracks.

The best sets found are in the last row of each variant.

=============================  ==================  ==================
Quantity                       A                   B
=============================  ==================  ==================
Efficiency                     0.7225 +- 0.0014    0.4964 +- 0.0015
Loose efficiency               0.7886              0.6393
Fake rate (of output seeds)    0.380 (of 122950)   0.602 (of 131358)
Events over 192 hits           7.3%                7.7%
Hits lost to truncation        0.70 per event      0.75 per event
=============================  ==================  ==================

==========================  ==============  ==============
Cause                       A               B
==========================  ==============  ==============
hit inefficiency            1017 (0.96%)    897 (0.85%)
truncation                  420 (0.40%)     432 (0.41%)
bin overflow                50 (0.05%)      51 (0.05%)
middle list overflow        6               3
pair overflow               859 (0.81%)     2703 (2.57%)
circle test failed          77 (0.07%)      2
queue overflow              0               0
line overflow               636 (0.60%)     1390 (1.32%)
line solution limit         14              102 (0.10%)
line test, wrong sides      474 (0.45%)     4009 (3.81%)
line test, right sides      113 (0.11%)     48
rank overflow               347 (0.33%)     2383 (2.26%)
lost in ranking             24803 (23.51%)  40273 (38.26%)
lost in merging             460 (0.44%)     719 (0.68%)
==========================  ==============  ==============

=================  ============  ============  ============  ============
Quantity           A mean        A 99.9%       B mean        B 99.9%
=================  ============  ============  ============  ============
pairs              17.6          120           29.6          197
tested pairs       17.3          90            28.4          123
pair cycles        12.1          62            15.6          79
candidates         8.7           48            16.1          75
line work          27.2          258           49.1          408
line cycles        16.3          40            19.7          40
seeds              4.1           32            6.3           46
=================  ============  ============  ============  ============

The best sets gain 1.9 points in A and 1.8 in B, at the cost of two circle
lanes, two line units, a third bin slot and a larger queue in every engine.
Most of the gain comes from the tolerances alone (``T_R`` 20 and
``W2`` 400 give 0.7172 in A), which cost nothing in hardware. Both variants
stay more than 25 points below target, so the parameter set in
``model/seeder/params.py`` and in the specification is left at the revised
values. The tolerance changes are worth taking up when the ranking is
reworked, since their effect on the ranking losses will then be different.

Sizes
~~~~~

The table gives, for each budget, the size that would cover the 99.9th
percentile of the second attempt, the tracks attributed to its overflow,
and the efficiency actually gained when the budget was raised alone.

=========  =======================  ==================  =============  =============
Budget     Needed for 99.9%         Loss attributed     Gain measured  Raised to
=========  =======================  ==================  =============  =============
K          4                        1.10% A, 1.07% B    +0.06, -0.04   K 3
P          not reached, see below   0.99% A, 2.43% B    +0.12, +0.03   P 6, P 10
L          at least 9 A, 13 B       2.38% A, 3.02% B    +0.53, +0.23   L 6, L 8
QUEUE      51 A, 79 B               0.03% A, 0.18% B    +0.00, +0.01   64, 96
=========  =======================  ==================  =============  =============

``L`` is the line work at the 99.9th percentile divided by the 36 cycles
left after the first candidates arrive, a lower bound. With ``K`` of 2, 21%
of the engine events have a bin overflow, and with 3 still 1.0%. The gain is much smaller than the
attributed loss, because most of the tracks that a larger budget lets
through are then lost in ranking, and the extra candidates and hits add
fakes. More circle lanes hardly shorten the pair cycles (58 at the
99.9th percentile with ``P`` 6 against 64 with 4), because the tail comes
from middle hits with many pairs at one inner cell, which all fall into one
lane.

We recommend keeping ``P`` at 4 and 8 and ``QUEUE`` at 48 and 64, where the
overflows cost at most 0.2% of the tracks. ``L`` of 6 in A and 8 in B is the
only size increase with a measurable gain (0.5 and 0.2 points) and should be
taken if the engine fits. The 99.9% sizes of ``L`` (8 and 12) are not worth
their region while ranking loses a quarter of the tracks.

What limits the efficiency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The efficiency is limited by the ranking, not by any budget. At nominal
noise every real track has several fake near-copies that share two of its
axial hits and its stereo hits, and the best of them usually costs less than
the track, because its ``R`` and ``M`` are the minimum over many accidental
combinations while the track carries its full measurement error. The bucket
of 8 cost units then leaves the queue order to decide between seeds of
nearly equal cost. In variant B the circle test keeps the wrong pair of
combinations for 3.5% of the tracks, because ``R`` measures the impact
parameter and the smallest ``|R|`` is no preference for the track's own
sides. No parameter set within the revised rules comes within 25 points of
either target. Reaching them needs a change to the ranking rule, for example
one that resolves a conflict between seeds that share two axial hits by more
than the cost bucket.

Not covered: as before, only generated events with the assumed detector
numbers were used, and the parameter scan changed one group of parameters at
a time from the revised set, so combinations beyond the two best sets were
not searched.

Committed sizes
---------------

The engine does not fit the device even with the first run's line units
(run record "Area study"), so the sizes of the revised rules were taken back
to ``L`` of 2 (A) and 4 (B), with ``QUEUE`` 64 in both variants and ``T_L``
1000. ``make model-efficiency`` at commit ``bfcb95a`` (20000 events per
variant, seed 1) gives the figures below, which are the ones the README
quotes.

=============================  ==================  ==================
Quantity                       A                   B
=============================  ==================  ==================
Efficiency                     0.6623 +- 0.0015    0.4680 +- 0.0015
Loose efficiency               0.7244              0.6000
Target                         0.98                0.95
Fake rate (of output seeds)    0.426 (of 121732)   0.637 (of 135818)
Lost in ranking                20303 (19.2%)       37776 (35.9%)
Line overflow                  10912 (10.3%)       7737 (7.3%)
=============================  ==================  ==================

Against the revised sizes (``L`` 4 and 6) the efficiency falls by 4.1 points
in A and 1.1 points in B, almost all of it through line overflow. The
targets are missed by 32 and 48 points, and ranking is still the main loss.

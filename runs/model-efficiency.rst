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

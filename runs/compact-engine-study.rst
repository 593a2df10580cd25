Compact engine study
====================

The area study found the images 3.6 (A) and 5.8 (B) times too large for the
device, with the line units and the rankers as the largest parts of the
engines, and concluded that the line test has to be rethought before the
engines can fit. We tried two rule changes in the model that make both parts
much cheaper to build and measured what they cost in efficiency. Neither
change is built into the engine yet, and neither is part of the
specification.

Rules studied
-------------

Line test on bit arrays (model option ``line_test=1``). Each stereo layer of
an engine keeps a bit array of 16 u bins over its 64 cells, four bins to a
cell, so the drift distance is kept to about one bit of each side. A bin
holds the first solution that falls into it, by slot and then side. For one
side combination of a candidate, with ``b_s = floor(Q_s / 16)``, the unit
looks along ``w`` for a relative bin ``j`` (``|j| <= 30``, that is ``W2``)
where layer 3 has bin ``b2 + j``, layer 5 has a bin within one of ``b3 - j``
and layer 1 a bin within two of ``b1 - j``. These bounds stand for ``T23``
and ``T12``. The coincidence with the smallest offsets, then the lowest
``j``, gives the three stereo hits, and ``M`` and ``S`` are then formed from
their exact positions as before. The combination passes when ``|M| <=
T_L``, and the candidate keeps the combination with the smaller ``S``. A line
unit tests one combination per cycle whatever the window holds, so a
candidate takes one or two cycles instead of one per layer 3 slot.

In hardware this is three shifts of a 256-bit array by the predicted bins,
an AND of three windows of about 64 bits, a priority encoder and three slot
reads, instead of the present unit's 28 exact window tests, first-four
selections and 16 residuals for each of four side and combination pairs per
cycle.

Ranking in the merger (model option ``merged_ranking=1``). The engines pass
every seed to the merger, which ranks all four engines' seeds in one pass in
(bucket, engine, queue index) order by the present acceptance rule. The four
rankers go, and with them the 8 to 10 cycles that the result time overruns
today. The merger's limit of 32 examined seeds now counts seeds that a ranker
would have rejected.

Runs
----

Every run used 20,000 events of the efficiency generator with the model at
commit ``0d75b35``, for example

::

    PYTHONPATH=model python3 -m seeder.efficiency --variant A --events 20000 --jobs 3 \
        --seed 1 --set merged_ranking=1 --set line_test=1 --set l=2

The first row of each variant is the same command without options, that is
the specified engine. The rows "bit arrays" were run later with the same
model (commit ``27e8b18``, whose model files are those of ``0d75b35``) and
only ``--set line_test=1`` and the sizes given. The binomial error of every efficiency is 0.0015.

=====  ===================================  ==========  =========  ============  ==========
Var.   Rules                                Efficiency  Fake rate  Line work     Seeds per
                                                                   mean, 99.9%   engine
=====  ===================================  ==========  =========  ============  ==========
A      specified (``P`` 4, ``L`` 2)         0.6623      0.426      34.8, 300     4.0
A      ranking in the merger                0.6634      0.425      34.8, 300     4.0
A      bit arrays, ``L`` 2                  0.6601      0.442      17.7, 90      4.4
A      bit arrays, ``L`` 2, ``P`` 2         0.6536      0.444      17.3, 72      4.2
A      both, ``L`` 1                        0.6330      0.445      17.7, 90      3.9
A      both, ``L`` 2                        0.6602      0.442      17.7, 90      4.4
A      both, ``L`` 2, ``P`` 2               0.6539      0.443      17.3, 72      4.2
B      specified (``P`` 8, ``L`` 4)         0.4680      0.637      60.6, 440     6.3
B      ranking in the merger                0.4660      0.633      60.6, 440     6.3
B      bit arrays, ``L`` 4                  0.4396      0.657      33.0, 124     6.5
B      both, ``L`` 2                        0.4287      0.656      33.0, 124     6.0
B      both, ``L`` 4                        0.4342      0.655      33.0, 124     6.5
B      both, ``L`` 2, ``P`` 4               0.4266      0.656      32.0, 121     5.9
=====  ===================================  ==========  =========  ============  ==========

Line work is in line unit cycles per engine and event.

Ranking in the merger changes the efficiency by +0.11 points in variant A
and by -0.20 points in variant B. Every row runs on the same events, so the
binomial error of a row overstates the error of a difference between rows.
We did not count the tracks whose outcome changed, so these small
differences are given without a significance (design review case 22). In B
the merger's limit of 32 examined seeds now cuts 2.2% of the tracks, where
the engines' rankers used to throw out rejected seeds before the merger saw
them.

The line test on bit arrays with two units loses 0.2 points in A and 3.4 to
3.9 points in B. The rows "bit arrays" keep the engines' rankers (only
``line_test=1`` and the sizes set), and they give the same efficiency as the
rows with both changes within the error in A, and 0.5 points more in B, where
the rankers' early rejections leave the merger's 32 examined seeds for
accepted ones. It halves the line work, and with two units only 0.5% of A's
tracks are lost to line overflow, against 10% with the specified unit.
Those tracks are not all gained, because more candidates now find a match and
more fakes reach the ranking: the tracks lost in ranking rise from 20,600 to
28,000. In B the coarse bins pick the wrong side combination more often
(6,800 tracks against 3,600), because a 16 u bin keeps about one bit of the
drift distance and B's predictions are wider.

Halving the circle lanes costs 0.6 points in A, all of it in pair overflow.

What it means for the area
--------------------------

The specified engine has 60,591 LUT4 sites in variant A at the sizes of the
first rules (run record "Area study"), of which 16,758 are two line units and
14,114 the ranker. With the rules above, the line units become a shifter and
coincidence unit, whose prototype measured 4,124 LUT4 sites per unit and
1,087 per layer of bit arrays in variant A (commit ``9bedfe1``; the run record
"Line stage of the coincidence engine" now holds the unit built from it),
about 11,500 sites for two units and their arrays, and the ranker is
replaced by a seed store and a (bucket, queue index) bit matrix per engine,
read by the merger. The remaining parts (bins, pair enumeration, circle
lanes, queue) keep their rules and can shrink only by the reductions that the
area study lists.

Review
------

The design review of this proposal (cases 18 to 22 of the design review
table) found that the merger's limit of 32 examined seeds now cuts seeds
while the frame has room, that the line test on bit arrays loses tracks the
exact test finds and passes seeds beyond ``T12`` and ``T23``, that some
overflow counters lose their meaning, and that the area does not fit 75% of
the device even by the area study's estimates. The proposal is therefore not
adopted as it stands.

Not run
-------

No RTL of either rule is in the engine, so no engine or image size in this
record is a synthesis result. The efficiency figures cover only generated
events with the assumed detector numbers. The model tests do not cover the
study options.

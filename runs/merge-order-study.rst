Merge order study
=================

The merger takes the stored seeds of the four engines in increasing bucket,
engine and queue index, and accepts a seed when none of its axial hits and at
most one of its stereo hits is already taken (specification, sections "Seed
cost and seed store" and "Seed merger"). It loses 22.8% of the tracks of
variant A, while a merge that takes the real seeds first would find 92.65%
(design review case 23). We used the model to look for an order or an
acceptance rule that closes that gap and that the merger can afford. Nothing
in the RTL or the specification changes with this record.

Every figure below comes from one efficiency run of 20,000 events with the
model at ``5c01ceb``:

::

    PYTHONPATH=model python3 -m seeder.efficiency --variant A --events 20000 --jobs 3 --seed 1 \
        --set name=value ...

with ``--variant B`` for variant B and ``--seed 2`` where a row says so. The
rows with ``merge_accept=4`` come from ``7708ed8``, and the seed 2 runs of the
recommended rule from ``dfa5570``, which add that rule to the model and change
nothing else in it. Every run of one seed sees the same events and the same
engine results. When a study option is set, the run merges them a second time
with the specified rule, so the difference it reports is paired: its error is
``sqrt(gained + lost) / N`` over the tracks whose outcome changed (review case
22). The same run also merges the seeds with the real ones first, which gives
the real-first bound of every row (92.65% in A and 87.02% in B).

Why fakes win
-------------

The run without options gives 0.6705 in A and 0.4672 in B, as in the run
record "Coincidence engine study". For each track lost in merging the run
compares the track's own seed with the accepted seed that took one of its
hits (the winner).

========================================================  ===============  ===============
Lost in merging                                           A (24,042)       B (25,704)
========================================================  ===============  ===============
winner is a fake                                          22,803 (94.8%)   25,113 (97.7%)
winner shares two axial hits                              11,387 (47.4%)   12,911 (50.2%)
winner shares one axial hit                               9,501 (39.5%)    9,848 (38.3%)
winner shares only stereo hits                            3,154 (13.1%)    2,945 (11.5%)
winner shares all three stereo hits                       8,475 (35.3%)    8,374 (32.6%)
winner is the track with a noise hit for one axial hit    9,944 (41.4%)    11,344 (44.1%)
winner has the lower cost                                 21,321 (88.7%)   22,340 (86.9%)
winner has the smaller ``|M|``                            18,294 (76.1%)   18,939 (73.7%)
winner has the smaller ``|R|``                            13,597 (56.6%)   16,095 (62.6%)
winner has the smaller ``|E12|``                          11,884 (49.4%)   14,304 (55.6%)
winner has the smaller ``|E23|``                          15,066 (62.7%)   14,673 (57.1%)
lost seed carries its track's stereo hits                 14,905 (62.0%)   17,142 (66.7%)
winner's least shared axial hit in fewer / more seeds     7,383 / 8,078    9,248 / 10,055
========================================================  ===============  ===============

The typical loss is the track's own seed against a fake that is the same track
with one axial hit replaced by a noise hit, and that takes the track's stereo
hits with it. The residuals of such a fake are not tied to the resolution.
They fall anywhere inside ``T_R`` and ``T_L``, which are set at 4 sigma of the
track's own (6.5 u in ``R``, 259 u in ``M``), and each track has several such
neighbours, so one of them often lands closer to zero than the track itself.
The median winner in A has ``|R|`` of 4 and ``|M|`` of 106 against 6 and 270
for the seed it beat. In 38% of these losses (A) the track's seed had taken a
foreign stereo hit in the line test, which makes its ``M`` worse still. The
number of stored seeds that share a hit does not tell the two apart (last
row). Every stored seed holds three stereo hits, because the line test needs
all three, so the count of stereo hits cannot rank them either.

A seed therefore carries too little to decide such a pair much better than
the cost does today. The oracle of the bound knows which seed is real, and
no rule that keeps each hit in one seed comes close to it.

Rules studied
-------------

Each rule is a study option of the model's merger, off by default. With every
option at 0 the model, its vectors and cases are unchanged
(``make model-test``, ``make model-vectors`` and ``make model-planted`` pass
at ``5c01ceb``).

======================================  ==================================================
Option                                  Rule
======================================  ==================================================
``merge_order=1``                       merge in order of the exact cost (8 bits,
                                        saturating), review case 29
``rank_r``, ``rank_e12``, ``rank_e23``  study cost
                                        ``(rank_r*|R| + rank_e12*|E12| + rank_e23*|E23|) >> 2``
                                        in place of the specified cost, and bucket
                                        ``min(15, cost >> 3)``
``merge_engine_pass=1``                 each engine's seeds first pass the acceptance rule
                                        among themselves, and only the survivors count
                                        against the 48 examined, review case 26
``merge_accept=1``                      shared stereo: refused only for a taken axial hit,
                                        stereo hits may be shared and are never removed
``merge_accept=2``                      shared pair: refused only when all three axial
                                        hits are taken, stereo hits may be shared
``merge_accept=3``                      distinct triplets: refused only when an accepted
                                        seed has the same three axial hits
``merge_accept=4``                      shared pair, and no axial hit in more than two
                                        accepted seeds
======================================  ==================================================

The study cost weights were fitted on the events of seed 2, not on those of
the results: a logistic fit of real seeds against the fakes that share a hit
with them, then a coordinate search on the merged efficiency, both in a replay
of the stored seeds that is not in the repository. The fit gives ``|M|``
almost no weight once ``|E12|`` and ``|E23|`` are in, and in variant B, where
``R`` measures the impact parameter, ``|R|`` only a small one. We chose 16, 6
and 9 for A, and 2, 7 and 9 for B. On seed 2 they gain 2.55 +- 0.11 points in
A and 1.41 +- 0.13 in B over the specified cost, and the results below on seed
1 are events the fit never saw.

Results
-------

The columns give the efficiency with its binomial error, the paired change
against the specified merger, the fake rate of the output seeds, the output
seeds per event, and the tracks lost in merging and to merge overflow. The
study cost uses 16, 6 and 9 in A and 2, 7 and 9 in B.

Variant A, seed 1 (105,518 tracks, real-first bound 0.9265):

================================================  ================  =================  ======  ======  =========  =========
Rule                                              Efficiency        Paired change      Fakes   Seeds   Merging    Overflow
================================================  ================  =================  ======  ======  =========  =========
specified merger                                  0.6705 +- 0.0014                     0.433   6.2     22.78%     1.33%
``merge_order=1``                                 0.6726 +- 0.0014  +0.0021 +- 0.0006  0.431   6.2     22.60%     1.31%
study cost                                        0.6977 +- 0.0014  +0.0272 +- 0.0011  0.411   6.2     21.16%     0.31%
``merge_engine_pass=1``                           0.6716 +- 0.0014  +0.0011 +- 0.0002  0.437   6.3     24.07%     0.00%
``merge_accept=1``                                0.6776 +- 0.0014  +0.0070 +- 0.0004  0.451   6.5     22.16%     1.31%
``merge_accept=2``                                0.8744 +- 0.0010  +0.2038 +- 0.0014  0.637   12.7    4.00%      1.01%
``merge_accept=3``                                0.9208 +- 0.0008  +0.2502 +- 0.0015  0.696   16.0    0.00%      0.84%
study cost, ``merge_accept=2``                    0.8905 +- 0.0010  +0.2200 +- 0.0015  0.628   12.6    3.25%      0.24%
study cost, ``merge_accept=4``                    0.8587 +- 0.0011  +0.1882 +- 0.0014  0.572   10.6    6.12%      0.26%
study cost, ``merge_accept=2``, engine pass       0.8935 +- 0.0009  +0.2230 +- 0.0015  0.642   13.2    3.34%      0.00%
study cost, ``merge_accept=2``, ``MERGE`` 96      0.8934 +- 0.0009  +0.2193 +- 0.0015  0.641   13.1    3.34%      0.00%
================================================  ================  =================  ======  ======  =========  =========

Variant B, seed 1 (105,269 tracks, real-first bound 0.8702):

================================================  ================  =================  ======  ======  =========  =========
Rule                                              Efficiency        Paired change      Fakes   Seeds   Merging    Overflow
================================================  ================  =================  ======  ======  =========  =========
specified merger                                  0.4672 +- 0.0015                     0.620   6.5     24.42%     10.92%
``merge_order=1``                                 0.4711 +- 0.0015  +0.0039 +- 0.0008  0.618   6.5     24.27%     10.81%
study cost                                        0.4809 +- 0.0015  +0.0137 +- 0.0013  0.603   6.4     25.71%     8.40%
``merge_engine_pass=1``                           0.4802 +- 0.0015  +0.0130 +- 0.0004  0.640   7.0     34.35%     0.00%
``merge_accept=1``                                0.4748 +- 0.0015  +0.0076 +- 0.0004  0.632   6.8     23.85%     10.81%
``merge_accept=2``                                0.7278 +- 0.0014  +0.2606 +- 0.0016  0.738   14.6    4.84%      6.76%
``merge_accept=3``                                0.8036 +- 0.0012  +0.3364 +- 0.0018  0.775   18.8    0.00%      5.04%
study cost, ``merge_accept=2``                    0.7396 +- 0.0014  +0.2724 +- 0.0017  0.725   14.2    5.03%      5.47%
study cost, ``merge_accept=4``                    0.6768 +- 0.0014  +0.2096 +- 0.0016  0.683   11.3    9.74%      6.31%
study cost, ``merge_accept=2``, engine pass       0.7772 +- 0.0013  +0.3100 +- 0.0018  0.766   17.5    7.72%      0.01%
study cost, ``merge_accept=2``, ``MERGE`` 96      0.7745 +- 0.0013  +0.2930 +- 0.0017  0.758   16.9    7.25%      0.62%
================================================  ================  =================  ======  ======  =========  =========

Within the rule that each hit goes to one seed, the study cost is the only
rule that gains more than a point in A: 2.72 +- 0.11 points, and it cuts
merge overflow from 1.33% to 0.31%, because real seeds come earlier. In B it
gains 1.37 +- 0.13. The exact cost (review case 29) gains 0.21 and 0.39
points, and sharing stereo hits 0.70 and 0.76. The engine pass (review case
26) frees the examinations of B and removes its merge overflow, but nearly
all of what it frees is then lost in merging, so it gains 1.30 points in B
and 0.11 in A. Together these rules leave more than 20 points between each
variant and its bound.

The gap closes only when a seed that shares hits with an accepted one may
still go out. With the shared pair, A reaches 0.8744 and B 0.7278, and with
the study cost 0.8905 and 0.7396, which is 86% of the gap to the bound in A
and 68% in B. The fake rate then rises from 0.43 to 0.63 in A and from 0.62
to 0.73 in B, and the output carries twice the seeds. Distinct triplets come
within 0.6 points of the bound in A, because no track is then lost in
merging at all, with a fake rate of 0.70. Letting an axial hit into at most
two seeds (``merge_accept=4``) lies between the specified rule and the
shared pair: 0.8587 in A with a fake rate of 0.57, and 0.6768 in B with
0.68.

With the study cost and the shared pair, B still leaves 5.5% of its tracks
unexamined. The engine pass brings B to 0.7772, and a merger that examines
four seeds a cycle (``merge_max=96``, review case 26) to 0.7745. That row is
paired against the specified rule with ``merge_max=96`` (0.6741 in A, 0.4815
in B).

Hardware
--------

The merger today walks the stored seeds by their 4-bit buckets from the
per-bucket counts of each engine, reads two seeds a cycle and checks their
twelve hit IDs against a 192-bit map of taken hits (run record "Seed store
and merger of the coincidence engine"). Its 24 pairs end at core cycle 151.

=====================  ========================================================
Rule                   What the hardware needs
=====================  ========================================================
exact cost             8 bits of rank per stored seed instead of 4, and a walk
                       over 256 levels instead of 16, so 256 counts per engine
                       or a sort; the walk over 16 levels already limits the
                       merger to 53.75 MHz
study cost             no change in the store or the merger; the engine's
                       cost adder takes ``|E12|``, which it forms for the
                       ``T12`` test, in place of ``|M|``, and the constant
                       products (``16x`` and ``2x`` shifts, ``6x``, ``9x``
                       and ``7x`` one adder each) cost about as much as the present
                       ``|M| + 32*|E23|``; the seed word's quality field
                       follows the new cost
engine pass            a taken-hit map and a bucket walk per engine, and up to
                       32 cycles after an engine's last seed at two seeds a
                       cycle, which the schedule does not have: the engines
                       report at core cycle 123 and the merge ends at 151
shared stereo          less than today: the check drops the stereo test and
                       never removes a hit
shared pair            less than today: the same map, a seed refused when all
                       three of its axial bits are set (an AND in place of the
                       OR, with the first seed of the pair counted as now), no
                       stereo test and no removal
two seeds a hit        a 2-bit count per hit in place of the used bit (384
                       flip-flops or LUT RAM instead of 192) and a test of the
                       counts of the three axial hits
distinct triplets      a compare of both seeds of a pair with up to 32
                       accepted triplets, 64 comparators of 24 bits (roughly
                       1,000 LUT4 by count, not synthesized) and a deeper
                       check stage in a merger that already misses its clock
=====================  ========================================================

None of the rules moves the merge window or the 48 examined, except the
engine pass, which needs cycles the schedule does not give. Four seeds a
cycle fit the window but double the probe stage (24 hit IDs a cycle, each
seed compared with the three ahead of it) in a merger that misses its clock
at two.

The four study acceptance rules give up the rule that a hit ends up in at
most one output seed (specification, sections "Seed word" and "Seed merger"). With
the shared pair, an axial hit can sit in several output seeds, but no two of
them carry the same three axial hits, and each brings at least one axial hit
that no seed before it holds. Stereo hits are never removed, so a seed's slope and z0 bins always come from
its own stereo hits, which also settles review case 32. The specification
sets no limit on the fake rate, so whether the fitter can take shared hits
and about twice the seeds is a question for its owners, not one the model
can answer.

Recommendation
--------------

We recommend the shared pair (``merge_accept=2``) with the study cost
(``rank_r``, ``rank_e12`` and ``rank_e23`` of 16, 6 and 9 in A, 2, 7 and 9
in B). It is the only affordable rule that closes most of the gap: 0.8905 in
A and 0.7396 in B, 86% and 68% of the way to the real-first bound. On the
events of seed 2 it gives 0.8884 and 0.7409 (+21.79 +- 0.15 and +27.30 +-
0.17 points, fake rates 0.63 and 0.72). It costs
no logic in the merger, which gets simpler, and only a changed cost adder
in each engine. The store keeps 4-bit buckets, and the merge window, the
48 examined and the 32 sent stay as they are. Its price is outside the
board: a hit can sit in more than one output seed, the fake rate rises to
0.63 and 0.73, and twice the seeds go out. That needs the fitter's
agreement and a change of the specification's merger rule, which this record
does not make. If the fitter needs fewer fakes, the same rule with at
most two seeds per axial hit (``merge_accept=4``) gives up 3.2 points in A
and 6.3 in B for a fake rate of 0.57 and 0.68, at the price of a 2-bit count
per hit.

If each hit must stay in one seed, the study cost alone is the rule to take
(+2.72 points in A, +1.37 in B, same hardware as above), and the rest of the
gap is out of reach of any order we found. Neither choice reaches the
targets of 0.98 and 0.95, because the bound itself stays below them (review
cases 23 and 24).

Not run
-------

* No RTL was changed or synthesized for any rule. The 1,000 LUT4 of the
  triplet compare is a count.
* A ranking by hit-sharing counts was not made an option, because the
  anatomy above shows that the counts do not separate the lost seed from its
  winner.
* An engine pass that fits the schedule, for example one that resolves an
  engine's conflicts as its seeds arrive, was not modelled.
* Only seed 1 (and seed 2 for the study cost and the recommended rule) with
  20,000 events each. The
  weights were not tuned for the shared pair, which was run with the weights
  tuned for the specified acceptance.
* No model of the fitter exists, so the effect of shared hits and of
  the higher fake rate downstream is unknown.
* ``make test`` was not run. ``make model-test``, ``make model-vectors`` and
  ``make model-planted`` pass at ``5c01ceb``, ``make model-test`` and
  ``make model-vectors`` again at ``7708ed8``, ``make model-planted`` (31 of
  31 caught) at ``dfa5570``, and ``make docs-check`` with this record.

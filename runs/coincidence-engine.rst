Coincidence engine study
========================

The engine of the earlier rules tested all eight drift-side combinations of
every cell pair in parallel lanes, searched every layer 3 slot of a window in
its line units and ranked its own seeds. One engine of variant A synthesized
to 90,132 LUT4 sites, more than the device (run record "Circle lane area"),
and the whole image to 4.4 times the device (run record "Full-size place and
route of variant A"). The coincidence engine of the specification (section
Seeding engine) finds its pairs and its stereo matches on bit arrays, tests
one drift-side combination per candidate exactly, and leaves the ranking to
the merger. This record gives the model's figures that chose its rules and
sizes.

What changed in the rules
-------------------------

* Pairs. Each middle solution is a circle step. Its pairs are the inner and
  outer solutions in 16 u bins whose bin sums can give ``|R| <= T_R``. A
  step goes whole to one of ``P`` step lanes, which tests one pair per
  cycle. A pair is one combination of sides, so a track and its mirror are
  two candidates, and the line test decides between them. The earlier rule
  kept the two best combinations of a cell pair by ``|R|``.
* Line test. A candidate takes one cycle: the stereo bit arrays give the
  coincidence with the smallest bin offsets, and its three hits are tested
  on ``T_L``, ``T12`` and ``T23`` exactly. The earlier rule searched every
  layer 3 slot of the window, one per cycle, with the first four solutions
  of layers 1 and 5.
* Ranking. The engine keeps up to 64 seeds in queue order, and the merger
  ranks the seeds of all four engines in one pass (48 examined). The earlier
  engines ranked 16 seeds each before the merger examined 32.

The axial bit arrays keep one bit per bin and slot. A bin lies inside one
cell and on one side of its wire, so no solution hides another and the pairs
of a step are exactly the solution pairs within reach of ``T_R``. A draft
that kept one bit per bin for both slots lost 7% of the tracks of variant A
to solutions hidden by an earlier one (1,000 events on a working copy of the
model, not committed).

Results
-------

20,000 events each, seed 1, with the model at ``7270218``:

::

    PYTHONPATH=model python3 -m seeder.efficiency --variant A --events 20000 --jobs 2 --seed 1

=============================  ==================  ==================
Quantity                       A                   B
=============================  ==================  ==================
Efficiency                     0.6705 +- 0.0014    0.4672 +- 0.0015
Earlier rules (``bfcb95a``)    0.6623              0.4680
Target                         0.98                0.95
Fake rate (of output seeds)    0.433               0.620
=============================  ==================  ==================

Lost tracks of variant A (105,518 in the denominator), by the first cause
along the chain:

==========================  ==============
Cause                       A
==========================  ==============
hit inefficiency            1,026 (0.97%)
truncation                  418 (0.40%)
bin overflow                1,160 (1.10%)
pair overflow               1,974 (1.87%)
circle test                 199 (0.19%)
line overflow               1,544 (1.46%)
line test                   2,994 (2.84%)
merge overflow              1,403 (1.33%)
lost in merging             24,042 (22.8%)
==========================  ==============

Load per engine and event:

=================  ============  ============  ============  ============
Quantity           A mean        A 99.9%       B mean        B 99.9%
=================  ============  ============  ============  ============
pairs              41.5          270           122.4         791
tested pairs       40.1          138           108.4         260
pair cycles        17.9          59            28.5          94
candidates         24.9          96            70.5          212
seeds              9.2           56            20.2          105
examined (board)   32.2          48            43.7          48
=================  ============  ============  ============  ============

Sizes
-----

Each row is one run of 4,000 events with seed 1 at ``73fc2a5``, changing
only the listed parameters (``--set name=value``). The binomial error of a
row is 0.0032 in A and 0.0035 in B, but every row runs on the same events,
so the differences between rows are better known than that.

=====  ===================  ==========  =========================================
Var.   Change               Efficiency  Largest change in the losses
=====  ===================  ==========  =========================================
A      none                 0.6763
A      ``L`` 1              0.6177      line overflow 297 to 2,867
A      ``P`` 2              0.6363      pair overflow 354 to 2,329
A      ``QUEUE`` 64         0.6735      queue overflow 0 to 503
A      ``MERGE`` 56         0.6777      merge overflow 266 to 150
A      ``MERGE`` 64         0.6787      merge overflow 266 to 76
B      none                 0.4706
B      ``L`` 2              0.4303      line overflow 40 to 3,404
B      ``P`` 4, ``L`` 2     0.4087      pair overflow 1,053 to 4,563
B      ``MERGE`` 64         0.4789      merge overflow 2,261 to 1,284
=====  ===================  ==========  =========================================

Two line units are needed in A, and four in B. ``MERGE`` stays at 48 because
the merger has 24 cycles between the last engine result and the record
(specification, section Event schedule and fixed latency). B loses 2 points
to it, which only a merger of more than two seeds per cycle would recover.

Which step lane takes a pair was decided on 1,000 events of a working copy
of the model: lanes by inner bin modulo ``P`` left the lanes unbalanced and
lost 9.5% of the tracks of A to pair overflow, and a lane per step lost 1.5%
with the same ``P``. The step lanes of the specification then examine at most
one step per cycle, which the model at ``09e0456`` showed to cost nothing
within the error. These drafts are not in the repository.

What limits the efficiency
--------------------------

The merger loses 23% of the tracks of variant A, as the rankers did before.
The seed that takes a track's hit is a fake in 95% of these cases (22,803 of
24,042) and has the lower bucket in 82%, and it shares two axial hits with
the track in 47% and one in 40%. Truncation, hit
inefficiency and bin overflow take 2.5% before any rule of the engine. The
efficiency targets stay missed (README, known issues).

Not run
-------

The study options of the earlier model (``line_test``, ``merged_ranking``)
are gone with the earlier engine. A paired comparison of rows, which design
review case 22 asks for, is not in the efficiency run yet.

Seeding engine out-of-context timing
====================================

One seeding engine was synthesised and placed alone, at 107 MHz, to leave a
third of margin on the 80 MHz core clock. The tools were yosys 0.69
(``read_slang``, ``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1 (``--85k
--package CABGA554 --speed 7 --out-of-context --placer static --freq 107``).
``make engine-ooc`` repeats the runs of both variants into ``build/engine/``
and fails while a variant misses 107 MHz. ``tests/engine/ooc_part.sh`` places
one engine unit (pairs, circle lane, line unit or ranker) the same way.

The engine follows the revised seeding rules of the Triplet seeder
specification (section Seeding engine) and matches the model's current
vectors. The unit figures and the sections Area and Timing were measured on
the engine of the first rules, which had one side combination per pair, the
match chosen by ``|M|``, a ranker that rejected any shared hit, a queue of 32
candidates and ``T_L`` of 640.

Revised seeding rules
---------------------

The circle lane now keeps the two passing combinations with the smallest
``|R|``. A combination is beaten by every passing one ahead of it in the
order, so the first has no such combination and the second exactly one, and
both come out of the same 28 pairwise compares as before. The lane forms the
stereo predictions of both combinations, which doubles its prediction trees.
The layer 3 window is the union of the two. The two predictions of ``Q2`` lie
at most 87 u apart (62 u from the middle hit's side and 25 u from
``(13*dK + 85*dR) >> 8`` with ``dK <= 124`` and ``dR <= 56`` in variant A,
less in B), so the window starts of the two differ by at most two cells and
the slot mask of a candidate grows from 32 to 36 bits.

The line unit tests both combinations of a slot in the same cycle. The layer
3 read, the hit ID memories and the final choice are shared, but each
combination has its own copy of the layer 1 and layer 5 drift banks, because
the cells that the two combinations need can lie up to four cells apart. The 64
matches of a slot are indexed by side, combination, layer 1 entry and layer 5
entry, which is the tie order, and are reduced by ``S`` in the same three
compare steps as the 32 matches before. The unit pipeline keeps its length.

The schedule keeps the line unit cycles of every queue entry in flip-flops
and finds, for each free unit in turn, the first waiting entry that can still
finish. Entries ahead of it are dropped in the same cycle. An entry that
cannot finish now never can later, so the line overflow count is simply the
queue length less the entries started. Because the entries that start in one
cycle are no longer consecutive, every line unit reads its own copy of the
queue banks. The ranker compares the six hit IDs by position. A seed is
accepted with at most one used stereo hit, and 255 is written in its place.

At commit ``dd6c2e0`` the engine test passed every vector and count, and
failed only on the result time (see the sections Timing and Result time
below):

=====================  ========================  ==========  ============  ===============
Case                   Events (4 engines)        Mismatches  Worst cycles  Events over 18
=====================  ========================  ==========  ============  ===============
engine_A_nominal       200                       0           28            50
engine_A_dense         48                        0           28            12
engine_A_edges         120                       0           28            48
engine_A_stereo_fake   80                        0           28            10
engine_A_saturate      16                        0           26            4
engine_B_nominal       200                       0           28            57
engine_B_dense         48                        0           28            12
engine_B_edges         120                       0           28            41
engine_B_stereo_fake   80                        0           28            11
engine_B_saturate      16                        0           28            4
=====================  ========================  ==========  ============  ===============

The vectors exercise the new rules. 1,913 of the 4,489 line unit seeds take
combination 1, 188 accepted seeds lost a stereo hit, 145 events drop
candidates in the line schedule, 1,301 candidates have a queue index of 32 or
more, and 8 events saturate the line solution count at 255.

Results
-------

=========  =======  ======  ======  =======  ======  =====  ============  ===========
Variant    LUT4     CCU2C   FF      DPR16X4  DP16KD  MULT   COMB cells    Fmax (MHz)
=========  =======  ======  ======  =======  ======  =====  ============  ===========
A          44,165   6,523   17,525  726      20      0      67,557 (81%)  50.2
B          74,266   13,485  28,591  1,413    34      0      over 101k     not placed
=========  =======  ======  ======  =======  ======  =====  ============  ===========

These are the figures of the first rules' engine. With the revised rules,
``make engine-ooc`` did not get past yosys's ABC9 mapping within 50 minutes
for either variant, and the runs were stopped there. The cell counts before
ABC9 already show that neither variant fits alone:

=======================  ===========  ============  ============  ============
Cells before ABC9        A, first     A, revised    B, first      B, revised
=======================  ===========  ============  ============  ============
TRELLIS_FF               17,525       26,816        28,591        46,306
CCU2C                    6,529        15,411        13,485        30,749
TRELLIS_DPR16X4          726          1,506         1,413         3,645
DP16KD                   20           20            34            34
=======================  ===========  ============  ============  ============

The first-rules columns are the final counts of the table above, because no
count before ABC9 was kept for that run, so the CCU2C figures compare a
final count with an intermediate one. The revised variant A needs at least
30,822 COMB cells for its carries alone. The queue copy per line unit and
the second set of layer 1 and layer 5 banks should account for most of the
new distributed RAM, but the increase has not been split by unit.

COMB cells count every LUT position that nextpnr fills, including the CCU2C
halves and the distributed RAM. The device has 83,640, and variant B needs
at least its LUT4 count plus both halves of every CCU2C (101,236), so it does
not fit even alone. An earlier revision of the same structure was packed at
106,175 COMB cells (126%) before the placement was stopped.

The units of the first rules' engine were also placed one at a time. A has
four circle lanes and two line units, B eight and four. They were not placed
again after the port.

=============  ======  ======  ======  =====  ======  ======  ======  =====  ============================
Unit           A LUT4  CCU2C   FF      MHz    B LUT4  CCU2C   FF      MHz    Worst path
=============  ======  ======  ======  =====  ======  ======  ======  =====  ============================
circle lane    1,791   428     778     104.6  1,777   513     784     103.9  carry-save reduction of the
                                                                             stereo prediction
line unit      5,067   2,072   3,882   98.4   5,081   2,072   3,892   95.6   A: layer 5 window bits,
                                                                             B: layer 1 window test
pairs          2,395   234     541     89.2   3,824   375     875     88.3   pair count of a lane into
                                                                             the loader buffer
ranker         6,391   363     3,255   82.8   9,727   669     3,483   76.5   A: pick of a rank,
                                                                             B: rank of an arriving seed
=============  ======  ======  ======  =====  ======  ======  ======  =====  ============================

Area
----

The first complete run of variant A needed 88,587 COMB cells (105% of the
device) and 48 multipliers. The candidate queue was a flip-flop array that
any lane could write, so each of its bits had a four-way write mux and each
line unit a 32-way read mux, and ``-nowidelut`` makes an n-way mux cost
about n LUTs per bit. Every reader of the bins indexed all four bin spaces,
and the constant products of the stereo prediction and the line residual
went to multipliers.

We now select the bin space under test once and share it, read windows of
slot bits with a shifter, and keep the queue in distributed RAM banks, one
per entry index modulo the lane count. A cycle's candidates land in
different banks, and so do the entries that the schedule can start in one
cycle, so each bank needs one write port and one read port. The seeds wait
for the ranker in one distributed RAM per line unit, and the constant
products are shift-and-add trees.

=====================================  ============  ===========
Variant A synthesis                    First run     Final
=====================================  ============  ===========
LUT4                                   58,829        44,165
CCU2C                                  9,051         6,523
TRELLIS_FF                             18,923        17,525
MULT18X18D                             48            0
COMB cells after packing               88,587        67,557
=====================================  ============  ===========

Four engines of either variant do not fit the LFE5U-85F with this
structure. The line units (32 line residuals and their minimum per cycle),
the circle lanes and the ranker are the largest parts, and the timing stages
added below cost flip-flops as well.

Timing
------

Every unit missed 107 MHz at first. Most long paths were running sums, which
yosys builds as one carry chain after another, and compare trees of more than
two levels in one cycle.

=================  ==========  ==========  =========================================
Unit (variant B)   First run   Final       Change
=================  ==========  ==========  =========================================
ranker             14.6 MHz    76.5 MHz    ranks of arriving seeds from one balanced
                                           count, compared in one cycle and
                                           committed in the next, and acceptance
                                           split into pick, read, compare, accept
line unit          38.7 MHz    95.6 MHz    keep-four prefix in its own stage, each
                                           window test one addition against bounds
                                           prepared a stage earlier, the minimum of
                                           32 in three steps of one compare level
pairs              56.1 MHz    88.3 MHz    last step of a middle hit from pair
                                           counts loaded with the window
circle lane        66.8 MHz    103.9 MHz   best combination from all 28 pairwise
                                           compares, and the prediction through
                                           carry-save adders over two stages
=================  ==========  ==========  =========================================

The complete variant A engine was first limited by the ranker's serial count
(16.3 MHz). With the units reworked it reached 43.9 MHz, limited by the line
unit schedule with the test for the end of the line work chained behind it.
That test now looks at the registered schedule state one cycle later, and the
engine reaches 50.2 MHz:

::

    Info: Max frequency for clock 'clk': 50.19 MHz (FAIL at 107.00 MHz)
     0.46  head (register)
     4.15  queue bank read, entries from head on
     9.25  fit test of a candidate against the cycles left
    14.07  unit starts
    19.92  stopped (register)

The schedule still reads the queue banks, tests every candidate it could
start and decides the units' starts in one cycle. The next step is to read
the queue window for the next cycle ahead of the decision and to keep the fit
test of each window entry in a register.

Each added stage delayed the result. The pairs ran three cycles behind the
logical test cycle and the line unit schedule seven. When the line units
were busy to the last cycle, the merger got the result 28 cycles after test
cycle 39, where the schedule of the specification allows 18. The section
Result time gives the fix.

=============================  ==========================
Step                           Cycles after test cycle 39
=============================  ==========================
last slot select               8
seed at the ranker             18
ranks committed, ranker start  20
accepted seeds and counts      28
=============================  ==========================

The ranker started as soon as the schedule had no work left, so quieter
events finished earlier. The port to the revised rules kept every stage, so
the steps above were unchanged.

=====================  ==========  ================  ============
Engine cases           Events      Within 18 cycles  Worst cycles
=====================  ==========  ================  ============
first rules            896         657 (73.3%)       28
revised rules          928         679 (73.2%)       28
=====================  ==========  ================  ============

The engine testbench counts every event over 18 cycles as a failure, so
``make engine-test`` failed on the result time alone.

Result time
-----------

The result was late because three parts had each been pipelined for timing.
The pair enumerator ran three cycles behind the logical test cycle, which put
the line schedule seven behind. A line unit took ten cycles from the slot
select of a candidate's last slot to its seed. The ranker then needed ten
more, two to commit the ranks of its 64 stored seeds and eight to pick, read,
compare and accept the first 16 four at a time. We took the ten cycles out of
these three parts and left the circle lanes and the schedule as they were.

Pairs, two cycles. The enumerator takes a middle hit from the window register
in the cycle after its window, before the buffer holds it, and its pairs go
to the circle lanes without a register, because the lanes register them on
the way into their bin reads anyway. The line schedule now runs five cycles
behind the logical test cycle.

Line unit, three cycles. The cell rows of the layer 1 and 5 banks and every
window bound are registered with the slot select, so the window tests read
the layer 3 slot and the banks directly. The terms ``21*E12`` and
``41*E23`` are formed in the keep-four stage, and the 64 matches are reduced
to four in one stage of two compare levels. The seed now leaves seven cycles
after the last slot select.

Ranker, five cycles. Arriving seeds are merged into a list of the first 16 in
(bucket, queue index) order, up to ``L`` per cycle, so the list is complete
in the cycle after the last seed and a seed that falls out of it is only
counted. The pass then takes four list places per cycle. A group's conflicts
with the group ahead of it, within itself and with the seeds accepted before
that are compared a cycle early and registered, so only the acceptance chain
of the four members is left in the group's own cycle. Group 0 has nothing
ahead and compares within itself in its cycle. The last group's seeds go
straight into the result registers.

=======================================  ==========  ==========
Cycles after test cycle 39               Before      After
=======================================  ==========  ==========
last decision of the line schedule       7           5
last slot select                         8           6
seed at the ranker                       18          13
ranker's first group                     20          14
accepted seeds and counts                28          18
=======================================  ==========  ==========

``make engine-test`` at commit ``9998de3`` passes every vector, count and
result time. A full event reports at exactly 18 cycles, with no cycle to
spare, so a stage added anywhere between the pair enumerator and the ranker's
result breaks the unit interface again.

=====================  ==========  ==========  ============  ===============
Case                   Events      Mismatches  Worst cycles  Events over 18
=====================  ==========  ==========  ============  ===============
engine_A_nominal       200         0           18            0
engine_A_dense         48          0           18            0
engine_A_edges         120         0           18            0
engine_A_stereo_fake   80          0           18            0
engine_A_saturate      16          0           16            0
engine_B_nominal       200         0           18            0
engine_B_dense         48          0           18            0
engine_B_edges         120         0           18            0
engine_B_stereo_fake   80          0           18            0
engine_B_saturate      16          0           18            0
=====================  ==========  ==========  ============  ===============

The events are those of all four engines of each case. ``make engine-vectors``
at the same commit also passes (40 files).

Every removed stage makes the logic in front of a register deeper: the pair
outputs now reach the lanes' bin read addresses from the enumerator state,
the window tests start at the bin memory outputs, and the keep-four stage
and the match reduction each hold one more level than before. None of these
paths has been placed yet.

Ranker area
-----------

The ranker of the section Result time is also much smaller, because it no
longer keeps a rank for each of 64 stored seeds. Before, every arriving seed
was compared with all 64 keys in two directions, four picks a cycle searched
the 64 ranks, the seed store was copied in LUT RAM once per pick and line
unit to give the read ports, and four seeds a cycle were compared with all 16
accepted seeds. Now an arriving seed is compared with the 16 keys of the list
only, and the list is read at fixed places. A group is compared with the
first eight accepted seeds, which are all that can be ahead of the group
before it, with the group ahead and within itself, 360 hit ID comparators in
all.

We measured the ranker alone with yosys (no placement), at ``STEP`` 4 as the
engine uses it:

::

    AREA_PARAMETERS="-G STEP=4" tests/engine/area.sh <A|B> engine_rank <folder> <source folder>

The script runs ``read_slang --keep-hierarchy`` and ``synth_ecp5 -nowidelut
-noflatten`` and gives LUT4 sites as in the run record "Area study" (LUT4
plus two per CCU2C plus six per DPR16X4). The sources were those of commit
``dd6c2e0`` (before), ``9998de3`` (the first list ranker) and the commit
that brought this section (final, with the timing changes below).

===========  =======  ======  =====  =======  ======  ======
Ranker       LUT4     CCU2C   FF     DPR16X4  Sites   Change
===========  =======  ======  =====  =======  ======  ======
A, before    15,491   791     4,272  608      20,721
A, 9998de3   11,096   211     4,145  0        11,518  -44%
A, final     11,992   262     4,045  0        12,516  -40%
B, before    23,372   1,434   4,666  1,216    33,536
B, 9998de3   15,329   400     4,145  0        16,129  -52%
B, final     17,299   453     4,045  0        18,205  -46%
===========  =======  ======  =====  =======  ======  ======

The figures before are larger than the 14,114 sites of the run record "Area
study", which measured an older commit with a 32-seed store. The flip-flop
count stays, because the list of 16 seeds (1,296), the accepted seeds (1,184)
and the results (1,184) are all registers. The logic was not split further.
We expect the list's insertion to be its largest item, because every place
takes one of up to ``2L + 1`` seeds of 81 bits, and that is where B differs
from A.

The proposal of the run record "Area study" examines two seeds a cycle from
a (bucket, queue index) bit matrix and checks them against a 192-bit used-hit
map. It would need eight cycles and a pipeline after the last seed, where
the result time leaves five, so we did not build it. Its map lookups would
also not be cheap without wide LUTs: a 192-to-1 multiplexer is about 190
LUT4 when every LUT4 holds one 2-to-1 multiplexer, and four seeds a cycle
need 24 lookups.

The ranker was placed alone at 107 MHz with ``make engine-rank-ooc``
(``tests/engine/ooc_part.sh``, variant A). We did not run the whole engine,
because ``make engine-ooc`` had not got past ABC9 within 50 minutes for the
revised engine (section Results), and the yosys run of the engine alone with
its parts kept apart was still in ABC9 after 70 minutes here, at about 14
minutes per circle lane, when we stopped it. So the engine has no area or
timing figure after these changes.

The first list ranker reached 37.5 MHz. Its worst path ran from the group
counter through the four acceptance steps and the adder of the accepted
count into the place select of the result registers. Two changes brought it
to 54.5 MHz. Every member's answer is now formed for each set of accepted
members ahead of it, so the chain through a group is one multiplexer per
member. The group being decided joins the next group's conflicts at the
register instead of at the start of the next cycle, and a place's bank is
found from its rank among the group's accepted seeds against a value
prepared from the registered count.

================  =======  ======  =====  =====  ===============================
Ranker, A         LUT4     CCU2C   FF     MHz    Worst path
================  =======  ======  =====  =====  ===============================
``9998de3``       11,096   211     4,145  37.5   group counter, acceptance
                                                 chain, accepted count's adder,
                                                 result registers
final             11,992   262     4,045  54.5   group counter, member valid,
                                                 acceptance chain, place write
                                                 compare, accepted list
================  =======  ======  =====  =====  ===============================

::

    Info: Max frequency for clock 'clk': 54.46 MHz (FAIL at 107.00 MHz)
     0.46  group_next (register)
     9.97  acceptance of the group's last member
    12.62  accepted count
    18.36  accepted list (setup)

The ranker of ``dd6c2e0`` was not placed. The ranker of the first rules
reached 82.8 MHz placed alone (section Results), so the list ranker is
slower than that and well below the 80 MHz core clock. The next
cuts are the place writes, which can be prepared for every count of
accepted members, and group 0, which compares within itself in its own
cycle.

Unit timing at the 18-cycle engine
----------------------------------

The pair enumerator, the line unit and the ranker were placed alone again
after the section Result time, each with

::

    tests/engine/ooc_part.sh <A|B> <engine_pairs|engine_line|engine_rank> <folder>

(yosys ``synth_ecp5 -nowidelut``, nextpnr at 107 MHz, as in the first
section). The circle lane was not placed again, because its source has not
changed since its 138.1 MHz (A).

At commit ``839cd96`` all three had lost speed against the first rules'
figures of the section Results, and the line unit and the ranker were below
the 80 MHz core clock:

==========  =======  =======  =====  =====  =====  ==================================
Unit        A LUT4   A CCU2C  A FF   A MHz  B MHz  Worst path (A)
==========  =======  =======  =====  =====  =====  ==================================
pairs       2,452    234      425    76.4   67.4   window register, pair counts of
                                                   the window, last-step test
line unit   10,015   4,667    5,955  54.3   51.5   solution counts of a slot, sum of
                                                   the solutions beyond four, into
                                                   ``solution_overflow``
ranker      11,992   262      4,045  54.5   55.2   group counter, acceptance chain,
                                                   place write, taken list
==========  =======  =======  =====  =====  =====  ==================================

Two of the paths were plain to cut without a change of latency or of any
output bit:

- Line unit. The number of solutions beyond the first four of each layer,
  combination and side was a running sum of eight terms, which yosys built
  as eight carry chains in a row (18.4 ns). It is now a balanced tree of the
  same terms.
- Pairs. When a middle hit is taken straight from the window register, the
  enumerator's last-step test compared the window's pair counts, which come
  out of a popcount in that cycle. The test only asks whether every lane has
  at most one pair, so that flag is now formed from the window bits by a
  balanced tree and kept in the buffer beside the window. The same test
  written as a loop was left as a serial chain by the mapper and gave only
  49.4 MHz, so the tree is written out.

=========  =========  =========  ===================================================
Unit, A    Before     After      Worst path after
=========  =========  =========  ===================================================
pairs      76.4 MHz   87.5 MHz   pair count of the window into the lane count
                                 register, on the same bypass (11.4 ns)
line unit  54.3 MHz   69.2 MHz   match register, slot test and score, best-bucket
                                 compare (14.5 ns)
=========  =========  =========  ===================================================

The figures after are those of commits ``7e83aca`` (line unit, 10,281 LUT4)
and ``f4ecd2e`` (pairs, 2,794 LUT4). Variant B was not placed after the
changes. At ``f4ecd2e``, ``make engine-test`` passes every vector and count
of the 40 engine files (928 events) with a worst result time of 18 cycles,
``make engine-vectors`` passes (40 of 40), and ``make TB_JOBS=3 tb-ci``
passes all 24 top-level cases.

Ranker
~~~~~~

A full event leaves exactly four cycles between the list's last seed and the
result, so the pass must keep four list places per cycle, and we tried to
shorten what each cycle holds. The attempt was checked against the ranker of
``839cd96`` on 20,000 random events per variant, every output in every
cycle, with no difference (116,942 and 130,168 accepted seeds, 32,192 and
37,828 of them with a removed stereo hit), and its first step also passed
``make engine-test``. It was not kept, because its best step reached only
58.9 MHz, still below the 80 MHz clock, with 47% more LUTs. Its figures come
from working copies on ``839cd96`` that were not committed:

==========================================  =======  =====  =====================================
Ranker, A                                   LUT4     MHz    Worst path
==========================================  =======  =====  =====================================
``839cd96``                                 11,992   54.5   group counter, acceptance chain,
                                                            place write
group in registers, compaction a cycle      20,401   52.4   acceptance chain, rank of the last
later                                                       group, result registers (19.1 ns)
and conflicts reduced to block and          17,670   58.9   list insertion into the first
stereo bits, last group by bank                             group's pair compares (17.0 ns)
and place of an arriving seed from the      17,441   55.1   previous group's count, window of
edge of the seeds ahead                                     the last group, result registers
                                                            (18.2 ns)
==========================================  =======  =====  =====================================

The steps were these. The group being decided sat in registers that follow
the list's first four places between events, so that group 0 needed no
compare and no multiplexer in the go cycle. A decided group waited a cycle
and was compacted into the taken list from registers. The conflicts were
kept as a block bit per member (invalid, or an axial hit used) with its used
stereo hits, and per pair of members an axial bit and three stereo bits. An
arriving seed found its place from the edge of the run of stored seeds ahead
of it, because the valid places are a prefix in key order.

Every step moved the worst path, but none of them shortened the acceptance
chain itself. In the first step the four members' acceptance, from the
registered conflicts, took 9.2 ns, nearly the whole 9.35 ns period, with
routing hops of 1.5 to 2.1 ns. The steps also cost 45% to 70% more LUTs,
mostly for the result and compaction multiplexers and the first group's
compares at insertion. So a ranker at 107 MHz needs fewer members per cycle
on the chain, which the four cycles of a full event do not allow, or a cycle
of result time taken from another stage.

Open points
-----------

- Variant A closes at 50.2 MHz as a whole, limited by the line unit schedule,
  and no unit reaches 107 MHz. The worst paths above are the next ones to
  cut, and each cut so far has cost a cycle of latency or area.
- Variant B was not placed as a whole, because it does not fit.
- The result time meets the 18 cycles of the unit interface with no margin.
- The list ranker reaches 54.5 MHz alone, below the 80 MHz core clock, and
  the line unit 69.2 MHz. The pair enumerator reaches 87.5 MHz. None of the
  three meets 107 MHz, and variant B was not placed after the changes of the
  section Unit timing at the 18-cycle engine.
- The engine's area after these changes is not known, because its
  synthesis did not finish in the time we gave it.
- The schedule's fit test and priority encoders over 64 entries, the queue
  copy per line unit and the second set of layer 1 and layer 5 banks per
  line unit were added for the revised rules and have not been timed or
  placed on their own.
- A window of more than 18 layer 3 cells, which the bound above excludes, is
  not checked by the RTL.
- No simulation of the synthesised or placed netlist was run.

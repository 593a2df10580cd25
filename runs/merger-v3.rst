Seed store and merger of the coincidence engine
===============================================

The coincidence engine keeps its seeds unranked, and the merger ranks the
seeds of all four engines together (specification, sections "Seed cost and
seed store" and "Seed merger"). This record gives the first RTL of the
engine's seed store and of the new merger, the bench that checks both
against the model, and their size and speed out of context.

Structure
---------

The store (``engine_seed_store``) writes the first 64 seeds of an event in
queue order into block RAM. Seeds of one cycle have consecutive queue
indices, so bank ``index mod L`` takes at most one write per cycle, and each
bank has one copy per read port. Every memory therefore has one write and one
read port and maps to a pair of DP16KD in the 36-bit pseudo dual-port mode.
A memory word holds the six hit IDs and the seed word's low 24 bits. The
bucket returned with a seed is its quality halved, which the cost formulas
make equal to the bucket. The two halves are address ranges of the same memories. A close hands the
filled half to the merger and the next event fills the other one. A read port
whose bank does not hold the address returns zero through the RAM's output
reset, so the banks are merged by an OR. The store keeps the bucket of every
stored seed and the number of seeds per bucket in registers and reports them
with the count and the store overflow.

The merger (``seed_merger``) walks the stored seeds in bucket, engine and
queue order without sorting them. From the per-bucket counts it knows which
buckets hold seeds and how many each engine has in each, so a pair is the
next two members of the current bucket, or its last member and the first of
the next bucket. Per engine the walk keeps the queue positions of the current
and the next bucket's members not yet taken, as 64-bit masks, and strips the
taken ones with a prefix count. The masks of the buckets that follow are
compared from the engines' bucket lists when they are loaded. While no merge
runs the walk state is loaded every cycle from the engines' results, so the
first pair is addressed in the start cycle.

A pair then passes the stages of the earlier merger. The read stage takes the
pair from port 0 of the first seed's engine and port 1 of the second's, the
probe stage looks the twelve hit IDs up in the 192-bit used-hit map and
compares them with the pair ahead and with each other, and the check stage
decides the keeps, marks the used hits and writes the work bank. A stereo hit
taken by an earlier seed is left out of the accepted seed, which does not
change the used map, because the hit is in it already. Pair ``k`` is checked
in cycle ``start + 3 + k``, so a merge with the pair limit ``min(24, 149 -
start)`` has its last check in core cycle 151 and the record is published in
152, as before.

====================  =========  ==================================================
Port                  Direction  Contents
====================  =========  ==================================================
``open``              store in   start of an event's seeds (clears the counts)
``close``             store in   the cycle after the event's last seed
``seed_valid``,       store in   up to ``L`` seeds a cycle in queue order
``seed``
``result_*``          store out  one cycle after ``close``: count, half, bucket of
                                 each stored seed, seeds per bucket, overflow
``seed_addr``,        both       two ports, ``{half, index}``, data one cycle later
``seed_data``
``start``,            merger in  merge start and its pair limit, publish (record
``pair_limit``,                  strobe)
``publish``
``count``,            merger in  each engine's count and seeds per bucket, zero for
``bucket_count``                 an engine that has not reported, stable from the
                                 cycle before ``start``
``accepted``,         merger     seed count, left-out count (saturating at 255)
``left_out``,         out        and 32 seed words, from the cycle after
``merged``                       ``publish``
====================  =========  ==================================================

The per-bucket counts (``result_bucket_count``) are an addition to the
engine-to-merger interface of the specification. Without them the merger has
to find the buckets that hold seeds from the 256 bucket fields alone, within
the one cycle between the last result and the merge start. A presence vector
of one engine's 64 buckets synthesizes to 1,604 LUT4 and 160 CCU2C, so the
four would take more than the whole merger's budget, while the store builds
the counts with sixteen counters as the seeds arrive.

Bench
-----

``make store-test`` runs ``tests/store/tb_store.sv`` in A and B: four stores
fill from the vector seed lists, with a random set of line units delivering
each cycle, the merger reads them, and the next case fills while the merge of
the last one runs. The merge starts one to three cycles after the results and
is published at ``start + min(limit, 24) + 3``, the latest check the schedule
allows. ``tests/store/make_vectors.py`` writes 59 cases per variant from the
model: 12 board events (nominal, stereo fakes and dense events), seed lists
past the store limit (overflow up to 255), cases that reach 48 examined seeds
and 32 accepted ones with the last acceptance on either seed of a pair,
stereo removals and rejections, one-seed buckets that end two buckets in one
pair, engines that have not reported, and pair limits from 1 to 23. The
expected results are the model's ``merge`` over the reporting engines with the
examined limit cut to ``2 * min(limit, 24)``.

::

    make store-test
    tb_store: variant A, 59 cases, 59 checked, 0 mismatches
    tb_store: PASS
    tb_store: variant B, 59 cases, 59 checked, 0 mismatches
    tb_store: PASS
    selftest: wrong_word rejected
    selftest: wrong_count rejected

The self-test runs the bench on a copy of the A vectors with one expected
word changed and on one with a left-out count raised by one, and both fail.
The vector tally (``build/store/vectors.log``) gives, per variant, the cases
with left-out seeds (40 in A, 41 in B), with 32 accepted (5, 6), with a
removed stereo hit (32, 33) and with a store overflow (11, 14).

Results
-------

All figures come from ``make store-ooc`` at ``58ab8a5`` (yosys 0.69,
``read_slang`` and ``synth_ecp5 -nowidelut``, nextpnr-ecp5 ``--85k --package
CABGA554 --speed 7 --out-of-context --placer static --freq 107``, one placement
each). The merger is the same in A and B. The last row places four stores of
variant A with the merger, so that the store addresses and read data, which
are ports of the merger alone, are timed between registers. LUT4 sites are
nextpnr's "Total LUT4s" (LUT4, two per CCU2C, six per DPR16X4).

=================================  =====  =====  =====  ======  ==========  ==========
Run                                LUT4   CCU2C  FF     DP16KD  LUT4 sites  Fmax (MHz)
=================================  =====  =====  =====  ======  ==========  ==========
merger                             13436  126    5363   0       13688       53.75
store, variant A                   569    79     769    8       727         123.41
store, variant B                   1444   82     769    16      1608        92.35
four stores (A) with the merger    15796  442    8436   32      16680       43.37
=================================  =====  =====  =====  ======  ==========  ==========

The static placer did not finish the store of variant A, at iteration 7,400
after 13 minutes with the default seed and still placing after 7 minutes with
``--seed 2``, so that row was placed with ``--placer heap`` on the same netlist.

::

    store A (heap):   Info: Max frequency for clock 'clk': 123.41 MHz (PASS at 107.00 MHz)
    seed_merger:      Warning: Max frequency for clock 'clk': 53.75 MHz (FAIL at 107.00 MHz)
    store B:          Warning: Max frequency for clock 'clk': 92.35 MHz (FAIL at 107.00 MHz)
    stores + merger:  Warning: Max frequency for clock 'clk': 43.37 MHz (FAIL at 107.00 MHz)

The merger's worst path runs from the register of the buckets that follow
the next one, through the choice of the next two of them, the per-bucket
flags and the next-state selection, into the next bucket's position mask: 19
LUT levels, 4.0 ns of logic and 14.2 ns of routing. Placed with the stores,
the worst path starts at a store's per-bucket counts and goes through the
merger's load of the walk state into the same mask (21 levels). The worst
path of the store of variant B goes from its overflow count, which yosys
shares with the room check, through the write crossbar into the RAM data (14
levels).

``make store-ooc`` fails because the merger misses 107 MHz by far. It is a
release target, so ``tests/known_misses.txt``, which lists CI targets, does
not name it.


Causes and fixes
----------------

The store first synthesized to 27,963 LUT4 and 10,273 flip-flops in variant A
(``169db4e``), because yosys could not map a memory with two write ports of
undefined order to DP16KD and built it from flip-flops. With one write and one
read port per memory, ``ram_style = "block"`` and ``no_rw_check`` each memory
maps to two DP16KD, and the store of A placed at 778 LUT4 sites and 123.3 MHz
(``3a1f3fc``). In variant B the four seeds of a cycle first went through a
packing crossbar and then a bank crossbar (2,338 sites). One crossbar cut that
to 1,440 LUT4, but its select then came from an adder on the count, 13 LUT
levels at 79.7 MHz (``1cdfa15``). The bank and row now come from the count's
low bits and the valid units below, and the room check from constant
compares.

The merger's order stage is new, and most of its trouble is depth. Each cycle
it chooses the pair from four engines' counts, finds the first two positions
of the current bucket per engine, strips them, and selects the next state of
512 position bits among four cases. ABC9 maps this loop deep, and every fix
moved the worst path to the next chain rather than shortening the loop:

=====================================================  =======  =====  =====  ====  ==========  ===========================================
Merger                                                 Commit   LUT4   CCU2C  FF    Fmax (MHz)  Worst path (LUT levels)
=====================================================  =======  =====  =====  ====  ==========  ===========================================
bucket compare every cycle, thermometers as compares   169db4e  12852  1419   4835  37.9        not routed (estimate after placement)
encoders per nibble, thermometers from decodes         3a1f3fc  12063  126    4835  57.2        bucket compare, encoders, thermometer,
                                                                                                position mask (18)
current positions in registers, prefix strip           none     12227  123    4831  61.7        counts, pick, positions (21)
next positions in registers, count flags registered    d6014ae  12849  123    5107  49.2        later buckets, count multiplexer, flags (22)
later buckets side by side, flags from short sources   93e1cd1  --     --     --    39.3        later buckets, next-state multiplexer,
                                                                                                flags (25)
load flags from the reported counts                    aaa8f60  13328  168    5363  41.0        later buckets through a carry chain,
                                                                                                next positions (23)
saturating counts and flags without carry chains       58ab8a5  13436  126    5363  53.75       later buckets, flags, next positions (19)
=====================================================  =======  =====  =====  ====  ==========  ===========================================

The synthesis figures of ``93e1cd1`` were not kept.

The rows before ``58ab8a5`` are the same yosys and nextpnr commands run on the
merger file at the named commit, and the row without a commit on the working
copy between ``1cdfa15`` and ``d960926``. Four stores placed with that merger
reached 53.2 MHz, the worst path going from a store's bucket counts through
the merger's load of the walk state (20 levels).

Synthesizing the order stage alone (the merger cut after the order stage, at
``d960926``) gives 6,572 LUT4. The rest, about 5,700, is the read, probe and
check stages of the earlier merger, with the 192-bit used-hit map, its twelve
lookups, the two hit masks and the work bank. The area study's 4,000 sites
for the whole merger are therefore missed by more than three times, and the
old merger's 10,444 sites did not include a ranking at all. Most of the order
stage goes into per-engine work over the 64 queue positions: two bucket
compares, two position encoders and two prefix strips per engine. A store that
placed its seeds at ``{bucket, rank}`` addresses would leave the merger a walk
over 64 counts, but in variant B four seeds of a cycle may go to four unrelated
addresses, which two-port RAMs do not take, so we did not build it.


Not checked
-----------

* The project's merger testbench (``tests/core/tb_merger.sv``) was not run
  against this merger. Its ports differ: the merger reads the per-bucket
  counts, the buckets and the halves, and addresses the stores.
* ``core_top`` and the engine top are not wired to the store and merger, so
  ``core-units``, ``core-engine`` and ``tb-ci`` were not run.
* The merger loads its walk state from the results in every idle cycle and
  starts from the state loaded in the cycle before ``start``. It depends on
  results that stand from the cycle before the start, which ``core_top``
  gives when ``merge_start`` follows the last ``result_valid``. The bench
  starts one to three cycles after the results, and the store flags a seed
  that arrives with ``close`` only in simulation.
* Variant B was placed only as a store alone, not with the merger.
* Each run used one placement. The store of variant A was placed with the
  heap placer, because the static one did not finish.
* A stereo hit left out of an accepted seed is not visible at the outputs,
  which carry seed words only, so the bench checks it through the later
  acceptances that depend on it.
* Four stores take 32 DP16KD in variant A and 64 in B.



Second round: walk registers and a shared axial lookup
------------------------------------------------------

This round keeps the ports, the order of examination and the schedule of the
merger and the store, and changes their structure for depth. Every result
bit, count and output cycle stays as it was: ``make core-merger`` (147 cases)
and ``make store-test`` pass after every step below.

Order stage. The third and fourth buckets with seeds (``third``,
``fourth``) and the buckets beyond them are registers, so the two bucket
compares and the count and flag selections start from a register instead of
from a search over the later buckets. The load finds the four lowest buckets
by clearing the lowest set bit four times. Whether the current bucket runs
out, and whether the pair reaches into the next bucket, is read from the
per-engine flags directly (at most two seeds left over all engines, exactly
one left), not from the picks. The strips of the position masks are
subtractions (``x & (x - 1)``), which map to carry chains, and the next masks
are flat AND-OR terms under one-hot selects. The bucket compares and the
selects carry a ``keep`` attribute, because the mapper otherwise folds the
late selects into the compare and strip logic and puts them at the start of
a five-level chain.

Check stage. The kept and examined counts are registers, so the keeps start
from registers and the adders follow them. Any used axial hit rejects a seed,
so the three axial IDs of a seed share one lookup: the used map is ANDed with
the seed's axial mask and reduced, which replaces three 192-to-1 lookups. The
work bank chooses the word of the free slot by the first seed's hit rule
alone, which keeps the valid and room terms off that path (without a valid
seed or room no later word is kept, so the slot is never read).

Store. The room flags for the next seeds are registers updated from the next
count. The write crossbar of variant B no longer waits for a compare on the
count.

Each row below is the yosys and nextpnr command of ``make store-ooc`` run on
the merger file at that step, one placement each. Rows without a commit were
working copies between the named commits.

==================================  =======  =====  =====  ====  ==========  ==========  ====================================================
Merger                              Commit   LUT4   CCU2C  FF    LUT4 sites  Fmax (MHz)  Worst path (LUT levels)
==================================  =======  =====  =====  ====  ==========  ==========  ====================================================
first RTL                           58ab8a5  13436  126    5363  13688       53.75       later buckets, flags, next positions (19)
bucket registers, count registers   none     13528  164    5371  13856       70.80       position mask, encoder and strip logic, next mask
                                                                                         (15)
shared axial lookup                 none     12831  164    5367  --          --          not placed
flat strip terms                    41352d6  12863  174    5367  13211       73.51       position mask, strip logic shared with the
                                                                                         encoders, next mask (16)
one-hot mask selects                none     12990  174    5367  13338       67.77       flags, picks, bucket-done, selects, next mask (14)
carry-chain strips and word choice  none     12767  558    5367  13883       74.91       flags, picks, bucket-done, selects, next mask (13)
bucket-done from the flags          78dc4d2  12949  558    5367  14065       80.59       next-bucket flags, selects, next mask (11)
the same with flat strips           none     13151  174    5367  13499       72.41       position mask, strip logic, next mask (13)
compares and selects kept           8af53f7  12797  558    5367  13913       82.05       position mask, two strip carry chains, next mask
                                                                                         (8 LUTs and the carry chains)
==================================  =======  =====  =====  ====  ==========  ==========  ====================================================

The shared axial lookup saved 700 LUT4 and the explicit mask terms about 380.
The carry chains cost 384 CCU2C (768 sites) against about 220 LUT4 of flat
strip terms, but they are the only form that placed above the 80 MHz clock;
with flat strips the same design reaches 72.41 MHz.

The runs of ``make store-ooc`` and ``make core-ooc`` at ``8af53f7`` give the
figures below, against those at ``58ab8a5``. The merger is the same netlist
in both targets and places at the same 82.05 MHz; the hit router of
``core-ooc`` is unchanged and places at 130.67 MHz.

=================================  ==========  =====  =====  =====  ======  ==========  ==========
Run                                Commit      LUT4   CCU2C  FF     DP16KD  LUT4 sites  Fmax (MHz)
=================================  ==========  =====  =====  =====  ======  ==========  ==========
merger                             58ab8a5     13436  126    5363   0       13688       53.75
merger                             8af53f7     12797  558    5367   0       13913       82.05
store, variant A                   58ab8a5     569    79     769    8       727         123.41
store, variant A                   8af53f7     566    79     771    8       724         138.87
store, variant B                   58ab8a5     1444   82     769    16      1608        92.35
store, variant B                   8af53f7     1445   82     773    16      1609        121.02
four stores (A) with the merger    58ab8a5     15796  442    8436   32      16680       43.37
four stores (A) with the merger    8af53f7     15198  874    8448   32      16946       51.57
=================================  ==========  =====  =====  =====  ======  ==========  ==========

::

    seed_merger:      Warning: Max frequency for clock 'clk': 82.05 MHz (FAIL at 107.00 MHz)
    store A (heap):   Info: Max frequency for clock 'clk': 138.87 MHz (PASS at 107.00 MHz)
    store B:          Info: Max frequency for clock 'clk': 121.02 MHz (PASS at 107.00 MHz)
    stores + merger:  Warning: Max frequency for clock 'clk': 51.57 MHz (FAIL at 107.00 MHz)
    hit_router:       Info: Max frequency for clock 'clk': 130.67 MHz (PASS at 107.00 MHz)

The store of variant A was placed with ``--placer heap`` on the netlist of
``make store-ooc`` again: the static placer was still running after 25
minutes. The worst path of the store of B now runs from the registered room
flag through the bank choice to the RAM row (6 LUT levels, 8.26 ns). Placed
with the stores, the worst path still starts at a store's per-bucket counts
and runs through the merger's load of the walk state into its held flags (16
LUT levels, 4.66 ns of logic and 14.73 ns of routing): the load finds the
four lowest buckets with seeds and compares every stored bucket with two of
them in the one cycle between the results and the start.

The summary of ``make store-ooc`` stops after its first run, because its
resource lines match ``Info:`` followed by spaces while nextpnr writes a tab
there, and with ``pipefail`` the failed grep ends the loop. The target fails
either way, since the merger misses 107 MHz, so the miss is not hidden, but
its other three lines are not printed.

Why the merger stays near 13,000 sites
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The area target of about 4,000 LUT4 sites is missed by more than three
times. Synthesized alone with the same yosys command, the building blocks of
the present architecture take:

====================================================  =====
Block                                                 LUT4
====================================================  =====
one lookup of a hit ID in the 192-bit used map        169
mask of six hit IDs over the 192 IDs                  1128
six IDs compared with six IDs                         215
first two set bits of a 64-bit mask                   303
first set bit of a 64-bit mask                        103
====================================================  =====

The check stage needs per cycle six stereo lookups and two axial reductions
(about 1,300), the masks of both seeds for the used map (about 2,200) and five
six-by-six compares with the pair ahead and within the pair (about 1,100), so
it cannot come below about 4,500 LUT4 while it examines two seeds per cycle
against one used map. The check stage alone, cut from the merger at
``58ab8a5``, synthesized to 5,823 LUT4 and placed at 88.35 MHz, its worst path
from the keep of the pair ahead to the work bank.

The order stage is per engine: two bucket compares over 64 positions, the
first two and the first set bit, and the strips, for four engines (about
7,800 LUT4). A walk over per-bucket lists or counts would remove that, but the
store would have to build the lists as seeds arrive. In variant B four seeds
of one cycle can extend four lists whose tails sit anywhere in the store, so
a next pointer or a ``{bucket, rank}`` slot needs four writes per cycle to
unrelated addresses. LUT RAM and DP16KD take one write per port, and a table
in flip-flops with four write ports costs about 20 LUT4 per seed entry
(about 1,300 per store), more than the store's whole budget. We found no form
that fits the store's budget, so the merger still reads the stores in queue
order.

Checks run and not run
~~~~~~~~~~~~~~~~~~~~~~

At ``8af53f7``, ``make core-merger`` (147 cases), ``store-test`` (59 cases per
variant and the self-test), ``core-standin`` (50 records per variant and the
late results), ``core-planted`` (11 of 11 damaged files caught),
``core-engine`` (50 records per variant) and ``tb-ci`` (all 24 cases) pass.
``make engine-test`` passed (40 files) at ``396bce5``, the last change to the
store; the merger is not part of that bench.

* The merger misses 107 MHz (82.05 MHz) and its area target, and the four
  stores with the merger miss 107 MHz (51.57 MHz); the load of the walk state
  was not shortened.
* Each placement used one seed, and the store of variant A was placed with
  the heap placer.
* Variant B was placed only as a store alone, not with the merger.


Third round: ranks at arrival and a lookup by bucket and rank
-------------------------------------------------------------

This round removes the position masks from the merger's order stage. The
order of examination, the pair limit, the schedule and every output are
unchanged: ``make core-merger`` (147 cases) passes after every step below,
and the store and merger pass ``store-test``.

Store. Each seed gets its rank within its bucket as it arrives: the
bucket's count so far plus the earlier seeds of the same cycle with the same
bucket. The rank is kept beside the bucket at the seed's queue position and
reported with the other results (``result_rank``). An open marks every
position empty by setting the rank to 64, so a position that the event does
not fill never matches a rank that the merger looks for. The per-bucket
counts are now cleared at the close as well as at the open. Every open
follows a close or the reset, so the rank can take the count without an open
term, which keeps the store of B at 107 MHz.

Merger. The walk state is the one of the second round without the masks:
the current and the next bucket with seeds, the third and fourth, the
buckets beyond them, and per engine the seeds left in the current and the
next bucket with their flags. Per engine it also counts the seeds issued from
the current bucket (``issued``). Port 0 of an engine then reads its next
member, which is rank ``issued`` of the current bucket or, when the engine
has none left there, rank 0 of the next bucket. Port 1 reads the member after
it, rank ``issued + 1`` of the current bucket or rank 0 of the next. Each
port compares the bucket and rank of its key with the 64 positions of its
engine, and the one-hot match is encoded to the store address. The first
seed of a pair comes from port 0 of its engine, the second from port 1 of the
same engine or from port 0 of another, so no address waits for a pick.

For example, with engine 0 holding bucket 3 at queue positions 5 and 9 and
engine 2 holding bucket 3 at position 1, the ranks are 0 and 1 in engine 0
and 0 in engine 2. The first pair reads engine 0's port 0 at key (3, 0),
which matches position 5, and port 1 at key (3, 1), which matches position 9.
The next pair's first seed is engine 2's port 0 at key (3, 0), position 1.

The merger's ports gain ``rank`` (``[ENGINES][STORE_MAX]``, 7 bits) beside
``bucket``. The merger now reads the per-bucket counts during the merge
instead of a copy taken at the load, because the results stand from the
cycle before the start to the next ``result_valid``, so the merge ends
before they change.

Attempts
~~~~~~~~

Each row is the yosys and nextpnr command of ``make core-ooc`` on the merger
file at that step (``read_slang``, ``synth_ecp5 -nowidelut``,
``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer
static --freq 107``), one placement each. Rows without a commit were working
copies between the named commits. The merger's inputs are ports in this run,
so the load of the walk state from the results is not timed; the run with
the stores below times it.

=========================================  =======  =====  =====  ====  ==========  ==========  ====================================================
Merger                                     Commit   LUT4   CCU2C  FF    LUT4 sites  Fmax (MHz)  Worst path (LUT levels)
=========================================  =======  =====  =====  ====  ==========  ==========  ====================================================
second round (masks)                       8af53f7  12797  558    5367  13913       82.05       position mask, two strip carry chains, next mask
                                                                                                (8 and the carry chains)
rank lookups, keys in registers            none     13459  195    4967  13849       88.73       flags, picks, issued count, next flags, key
                                                                                                registers (12)
keys from the flags, counts read directly  622845e  12954  198    4207  13350       92.87       used flags, both keeps, kept-count carry chain
                                                                                                (8 and the chain)
one count multiplexer for load and merge   ab90445  12136  195    4207  12526       75.80       pair counter, load decision, bucket select, count
                                                                                                multiplexer, flags (14)
counts by selection, running flag          10b4f04  12198  199    4208  12596       74.91       running flag, load decision, bucket select, count
                                                                                                multiplexer, flags (13)
the same with one-hot bucket selects       none     12169  199    4208  12567       82.69       running flag, load decision, select, flags (11)
load and merge multiplexers apart          500c224  12999  199    4208  13397       89.15       axial mask of the second seed, used map (10)
axial mask formed in the read stage        0ced885  13047  202    4592  13451       99.80       flags, picks, bucket-done, next flags (11)
=========================================  =======  =====  =====  ====  ==========  ==========  ====================================================

The first attempt registered the keys of the next cycle, which put the key
selection behind the whole next-state logic. Keys formed from the registered
flags put one multiplexer in front of the compares instead, and the worst path
moved to the check stage, where the kept count was added through a carry
chain after both keeps; the counts now select among sums formed from their
registers. Sharing one count multiplexer per engine between the load and the
merge saved 818 LUT4, but its select then waited for the decision to load, and
that path fell to 75 MHz, so the two have multiplexers of their own again.
The last step forms the mask of a seed's three axial IDs in the read stage,
after the store data, and registers it (384 flip-flops), so the probe stage
only meets it with the used map.

Results
~~~~~~~

Final figures at ``0ced885`` (merger) and ``f2efef1`` (store, unchanged
after it), against those of the second round at ``8af53f7``:

=================================  ==========  =====  =====  =====  ======  ==========  ==========
Run                                Commit      LUT4   CCU2C  FF     DP16KD  LUT4 sites  Fmax (MHz)
=================================  ==========  =====  =====  =====  ======  ==========  ==========
merger                             8af53f7     12797  558    5367   0       13913       82.05
merger                             0ced885     13047  202    4592   0       13451       99.80
store, variant A                   8af53f7     566    79     771    8       724         138.87
store, variant A                   f2efef1     810    82     1667   8       974         123.29
store, variant B                   8af53f7     1445   82     773    16      1609        121.02
store, variant B                   f2efef1     1965   91     1669   16      2147        107.86
four stores (A) with the merger    8af53f7     15198  874    8448   32      16946       51.57
four stores (A) with the merger    0ced885     16644  530    11169  32      17704       54.19
=================================  ==========  =====  =====  =====  ======  ==========  ==========

::

    seed_merger:      Warning: Max frequency for clock 'clk': 99.80 MHz (FAIL at 107.00 MHz)
    store B:          Info: Max frequency for clock 'clk': 107.86 MHz (PASS at 107.00 MHz)
    store A (heap):   Info: Max frequency for clock 'clk': 123.29 MHz (PASS at 107.00 MHz)
    stores + merger:  Warning: Max frequency for clock 'clk': 54.19 MHz (FAIL at 107.00 MHz)

The merger's worst path now runs from the per-engine flags through the picks
and the decision that the current bucket runs out into the next flags (11
LUT levels, 2.75 ns of logic and 7.27 ns of routing). The compares and
encoders start from registers and are not on it. The store of A was placed
with ``--placer heap`` on the netlist of ``make store-ooc``, as in the
earlier rounds. The worst path of the store of B runs from the per-bucket
counts through the rank's count multiplexer, its adder and the write
crossbar into the rank registers (9.27 ns). Placed with the stores, the
worst path is still the load of the walk state: from a store's per-bucket
counts through the search for the lowest buckets with seeds, their count
multiplexers and the flags into the merger's next-bucket flags (18.45 ns,
4.60 ns of logic and 13.85 ns of routing). This is the one cycle between the
results and the start, and this round did not shorten it.

Why the merger is not smaller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger gets 462 LUT4 sites smaller and 18 MHz faster, far from the 8,000
sites this round aimed at. The lookups cost about as much as the masks they
replace. Synthesized alone, one compare of a 4-bit bucket and a 7-bit rank
against a key over 64 positions, with its encoder, is 714 LUT4, about ten per
position where a hand mapping of the two-bit equalities would take seven.
Two keys per engine are 1,415 LUT4, so the eight lookups take about 5,700.
With the compares replaced by a constant, the first attempt in the table
above synthesized to 8,183 LUT4 and 179 CCU2C, which is the check stage (about
5,000) and the walk with its count multiplexers and the read stage.

Two lookups per engine are needed because one engine can give both seeds of
a pair, and they cannot share one compare: the second member is either rank
``issued + 1`` of the current bucket or rank 0 of the next, two different
buckets. A compare that shares the bucket part between the ports (1,110 LUT4
per engine) would need a table of each bucket's first position from the
store, which we estimate at 150 LUT4 per store in A and 300 in B, on top of
stores already over their budget, so we did not build it. A table
from bucket and rank to position in block RAM would replace the compares in
variant A, whose store takes two seeds a cycle, one per port of a
true-dual-port DP16KD, but in variant B four seeds of one cycle go to four
unrelated addresses.

The store grew by 250 LUT4 sites in A and 538 in B, over the 900 and 1,900
planned: each line unit needs a 16-to-1 multiplexer of the bucket counts for
its rank (about 420 LUT4 in B), and the empty marks take about 70. The rank
registers and their result copy add 896 flip-flops per store.

Checks run and not run
~~~~~~~~~~~~~~~~~~~~~~

At ``0ced885``, ``make store-test`` (59 cases per variant and the
self-test), ``core-merger`` (147 cases), ``core-standin`` (50 records per
variant and the late results), ``core-planted`` (11 of 11 damaged files
caught), ``core-engine`` (50 records per variant) and ``tb-ci`` (all 24
cases) pass. ``make engine-test`` passes (40 files, 0 failed) at
``f2efef1``, the last change to the store; the merger is not part of that
bench. ``make docs-check`` passes. The merger row of ``make core-ooc``
(``make build/core/ooc/seed_merger_pnr.log``) gives the 99.80 MHz above; the
hit router, which this round does not change, was not placed again.

* The merger misses 107 MHz (99.80 MHz) and its area target of 8,000 LUT4
  sites (13,451). The stores miss their area targets (974 and 2,147 sites).
* The four stores of A with the merger reach 54.19 MHz, far below 107; the
  load of the walk state from the results was not shortened. Variant B was
  placed only as a store alone, not with the merger.
* ``make store-ooc`` was not run as one target, whose static placement of
  the store of A did not finish in earlier rounds. Its runs were made one by
  one: the store of B and the four stores with the merger through their make
  rules, the merger through the same command in the rule of ``core-ooc``, and
  the store of A with the heap placer by hand.
* Each placement used one seed.
* ``make core-mutants`` passes at ``0ced885`` (10 of 10 altered designs
  caught; its merger wrapper passes the new ``rank`` port through). The rest
  of CI and of the release targets was not run.

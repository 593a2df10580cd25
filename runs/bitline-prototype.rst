Compact line unit prototype
===========================

The run record "Compact engine study" proposes a line test on bit arrays of
16 u bins (model option ``line_test=1``) that keeps variant A's efficiency
within 0.2 points with two line units and halves the line work. This record
gives the first RTL of that unit and of the bit arrays it reads, the test
against the model, and its size and speed. The unit is not wired into the
seeding engine yet.

Structure
---------

Each engine keeps one bit array per stereo layer (``engine_bitline_layer``).
A layer holds a bit for each of its 256 bins (four per cell) in each of the
four bin spaces, set when a solution ``x = 64*rho + 32 +/- d`` of a hit in
one of the cell's two slots falls into the bin. The bits of a cell sit in a
LUT RAM of their own (16 x 4, the space as address), so that every cell
clears its entry in the ``bin_open`` cycle and the space under test is read
with no multiplexer. The layer does its own slot allocation for the space
being written, one cycle ahead of the write, and keeps the bins of that space
in a second small LUT RAM, because the second hit of a cell must be ORed into
the bins of the first. The hit IDs and drift distances of both
slots of a cell are kept in one DP16KD per reading unit, so a bin lookup
gives the bin's first solution by slot, then side (plus first), as the model
requires.

The line unit (``engine_bitline``) takes one side combination per cycle. We
form the three predictions ``Q_s = p2 + ((G_s*K + H_s*R) >>> 8)`` in the unit
itself (``engine_bitline_predict``, shift-and-add, the variant's ``H``), so a
queue entry needs only the middle hit and ``(signs, R, K)`` of each
combination. Each prediction selects a window of its layer's array
(``engine_bitline_window``): 61 bins of layer 3 from ``b2 - 30``, 63 of layer
5 from ``b3 - 31`` and 65 of layer 1 from ``b1 - 32``, with ``b_s = floor(Q_s
/ 16)``. The windows give, for every ``j`` from -30 to 30, the coincidence
classes by ``(|dj3|, |dj1|)``, and the unit picks the best class and then the
lowest ``j`` in it. The three bins' slots are read, and the place of the
chosen solution in its bin gives ``E12``, ``E23`` and ``w2`` exactly, because
the rest of each value is a bin offset or a fraction of a prediction. ``M``,
the ``T_L`` test, ``S``, the choice between the two combinations (combination
0 on a tie) and the seed cost and bucket follow.

The unit's result leaves 13 cycles after the candidate's last combination
was taken. A candidate with two combinations holds ``cand_ready`` low for one
cycle. The interfaces are:

====================  =========  ================================================
Port group            Direction  Contents
====================  =========  ================================================
``bin_open``, write   in         per layer: ``wr_valid``, ``wr_cell``, ``wr_id``
                                 and ``d`` (after the drift table)
``test_space``        in         space under test, held while its candidates
                                 are in the unit
candidate             in         index, ``cand_two``, middle cell and ``d2``,
                                 ``(signs, R, K)`` of both combinations
``occupied``          layer out  256 bins of the space under test
slot read             unit out   one cell address per layer, both slots one
                                 cycle later
result                out        found, combination, signs, three stereo IDs,
                                 ``w2``, ``E23``, ``M``, ``S``, cost, bucket
====================  =========  ================================================

The unit accepts combinations with ``|R| <= 96`` and ``|K| <= 1008``, which
the circle test guarantees in both variants (in B, ``|K + 3*R| <= 720`` and
``|R| <= 96``). Every window start then lies in padded bins 1 to 208, so each
shifter needs eight bits of shift. A simulation assertion stops on a
combination outside these limits.

Test
----

``make bitline-test`` writes the vectors with ``tests/bitline/write_vectors.py``
into ``build/bitline/cases``, builds a Verilator model per variant and replays
each case. Every result field is compared with the model's ``bit_line_test``,
and the result must follow its candidate after a fixed latency. The
testbench writes event ``k`` into space ``k mod 4`` while the candidates of
event ``k - 1`` run, so writes, clears and tests overlap as in the engine,
and every fourth event writes its first hits in the ``bin_open`` cycle.

At commit ``9bedfe1`` every case passes:

=====================  ======  ==========  =====  ==================
Case                   Events  Candidates  Found  Found by comb. 1
=====================  ======  ==========  =====  ==================
``bitline_A_nominal``  240     2,280       969    375
``bitline_A_dense``    80      1,406       495    181
``bitline_A_edges``    60      1,121       268    101
``bitline_B_nominal``  240     4,198       1,592  710
``bitline_B_dense``    80      2,565       807    346
``bitline_B_edges``    60      1,136       259    75
=====================  ======  ==========  =====  ==================

The nominal and dense cases are engine inputs of generated board events, one
per engine, with every queued candidate. The edge cases crowd the first and
last three cells of the stereo slices with hits whose ``d`` lies on the bin
borders (0, 1, 15, 16, 17, 31), leave one or all stereo layers empty, and keep
random candidates that reach a rare path of the unit. The generator counts
these paths and fails when one is never reached. Variant A counts 39 and 25
coincidences at ``j`` of -30 and +30, 58 and 72 at ``dj3`` of -1 and +1, 34 and
38 at ``dj1`` of -2 and +2, 8 and 26 solutions in the first and last cell of a
slice, 95 with ``d = 0``, 51 from slot 1 and 46 candidates whose coincidence
fails ``T_L``. Variant B reaches each of these paths at least 23 times.

The same target then runs ``tests/bitline/selftest.sh``, which must see the
testbench fail on a changed stereo ID, found bit, ``w2`` and bucket, on an
unparsed line, a missing ``END``, the other variant's vectors, a ``K`` of
1009 and a missing file. All nine are caught. Four changes of the RTL were
also built by hand from copies of the sources at commits ``5f04364`` and
``e47f018``, and each made the variant A vectors fail: the combination tie
taken by combination 1, the layer 5 offsets swapped, the minus-side bin border
at ``d < 16`` and the allocation bypass removed.

Size
----

``make bitline-size`` synthesizes the unit of each variant and one layer
alone (``read_slang``, ``synth_ecp5 -nowidelut``) and the unit of variant A
once more with ``--keep-hierarchy``. Sites are LUT4 plus two per CCU2C and six
per DPR16X4. At commit ``9bedfe1``:

=============================  =====  =====  =====  =====  ======  =====
Part                           LUT4   CCU2C  DPR    FF     DP16KD  Sites
=============================  =====  =====  =====  =====  ======  =====
line unit, A                   3,728  198    0      2,034  0       4,124
line unit, B                   3,777  214    0      2,082  0       4,205
bit array of one layer         679    0      68     255    1       1,087
=============================  =====  =====  =====  =====  ======  =====

=============================  =====  =====  =====  =====
Part of the unit (A)           LUT4   CCU2C  FF     Sites
=============================  =====  =====  =====  =====
three windows                  2,168  0      435    2,168
three predictions              267    125    186    517
coincidence, choice, exact     1,496  92     1,461  1,680
values, result
=============================  =====  =====  =====  =====

The hierarchical run totals 4,365 sites against 4,124 for the flat one. A
layer's 68 DPR16X4 are the 64 cells' bins and the four of the write space's
bins. The layer's DP16KD is the slot store of one reading unit, and every
further unit adds one DP16KD and its 36-bit output register per layer.

The unit misses the budget of about 2,500 sites by 1,600. Half of it is the
three window shifters. A shifter selects 61 to 65 bits from over 200 start
positions, and under ``-nowidelut`` every 2-to-1 step costs one LUT4, so the
four coarse levels (128 to 16 bins) and the four fine levels together come to
about 720 LUT4 per layer. We found no structure that selects the windows for
much less. By our estimate, a coarse step of 64 bins done by LUT RAM
addressed by space and step would save about 100 LUT4 per layer, but it
needs four writes per RAM to clear a space, and we did not build it. A
search over layers 3 and 5 alone, with layer 1 read only at the chosen ``j``,
would drop one window, but it changes the rule and has not been run in the
model. An engine with two units and its arrays comes to about 11,500 sites in
variant A (2 x 4,124 + 3 x 1,087) and six DP16KD, against 18,902 for the two
line units of the first rules and their layer 1 and 5 banks in the run record
"Area study".

Timing
------

``make bitline-ooc`` places the unit together with its three arrays
(``tests/bitline/tb_bitline.sv``, which holds the space under test in a
register, as the engine does) with nextpnr-ecp5 ``--85k --package CABGA554
--speed 7 --out-of-context --placer static --freq 107``, for both variants.
At commit ``9bedfe1`` both meet 107 MHz:

=========  =====  =====  ======  =====  =============  ==========
Variant    LUT4   CCU2C  DPR     FF     COMB cells     Fmax (MHz)
=========  =====  =====  ======  =====  =============  ==========
A          5,805  198    204     2,795  7,571          118.8
B          5,859  214    204     2,843  7,665          117.0
=========  =====  =====  ======  =====  =============  ==========

::

    Info: Max frequency for clock 'clk': 118.75 MHz (PASS at 107.00 MHz)
     0.46  unit.s7_group_first (register)
     4.84  lowest j over the groups
     8.30  coincidence bin (carry chain)
     8.42  unit.slot_cell (register, setup)

The worst path of both variants is now the choice of the lowest ``j`` across
the groups of eight, followed by the addition that forms a bin of the
coincidence. A second placement of the same variant A netlist with
``--seed 2`` and otherwise the same options, run by hand, reached 119.8 MHz.
The steps that brought the design there were placed with the same options:

======================================================  =======  ==========  =========
Change                                                  Commit   Fmax A      Fmax B
======================================================  =======  ==========  =========
first placement, space under test from a port           none     91.2        not run
write registered with the cell decoded to one bit       none     94.8        not run
slot offsets side by side, slot-free parts of ``E12``,  15c56d3  108.9       not run
``E23`` and ``w2`` formed during the slot read
parts split into modules, same logic                    777bd53  106.8       101.4
allocation looked up a cycle ahead, with a bypass       e47f018  118.8       117.0
======================================================  =======  ==========  =========

The first two rows were placed from the working tree between commits
``5f04364`` and ``15c56d3`` and cannot be repeated from a commit. In the first
row the space under test came from a port and its path was not timed. No
multicycle or false path is used.

Not done
--------

The unit is not wired into the seeding engine. The engine's stereo valid
bits, its layer 3 and stereo ID memories and its layer 1 and 5 banks would
give way to the arrays, and the circle lanes would no longer form
predictions, but none of that is built or measured, so no engine or image
size here is a synthesis result. The queue entry of ``(signs, R, K)`` and the
middle hit, the line schedule of one cycle per combination and the unit's
13-cycle latency behind test cycle 39 have not been checked against the
engine's result time of 18 cycles. The space under test must stay fixed
while its candidates are in the unit, which the testbench ensures by
draining between events but nothing in the RTL checks. The bins and slots are
not cleared by reset, only the slot allocation of the space being written, so
a space must be opened before it is tested. The edge cases keep
``R`` and ``K`` within the circle test's limits, and values outside them are
stopped by the assertion rather than tested. Apart from the second seed of
variant A, every row above is a single placement, hold time was not analysed,
and the unit was not placed together with an engine. The tie rule of the model takes the lowest ``j``, that is the
most negative ``w2``, among coincidences of the best class. The smallest
``|j|`` would cost the same priority encoder on reordered bits, but that is a
rule change for the model to measure first.

Circle lane area
================

The circle lane tests one pair per cycle for all eight drift-side
combinations, keeps the two passing ones with the smallest ``|R|`` and
prepares the candidate's stereo predictions and layer 3 window (Triplet
seeder specification, sections Circle test, Line test and Line units and
their schedule). Variant A has four lanes per engine and variant B eight.
The lane kept its ports, and ``found`` and every candidate output appear
in the same cycle with the same values as before, so the engine around it
is unchanged. Placed
alone, it now takes 1,621 (A) and 2,507 (B) LUT4 sites instead of 3,856 and
4,085, and it reaches 138.1 and 135.0 MHz against the 107 MHz target, where
it reached 73.3 and 75.4 MHz before.

Structure
---------

The lane's pipeline keeps its length. ``found`` comes in the fourth cycle
and the candidate in the seventh, as before.

=====  ======================================================================
Cycle  Registered
=====  ======================================================================
2      ``a + b``, ``b - a`` and ``2a + 4b``, each also negated
3      order key of each of the eight combinations
4      28 key compares, ``found``
5      signs of the kept combinations, products of the pair per stereo layer
6      ``R``, ``K`` and prediction sums of the kept combinations, valid bits
       of the 21 cells around the middle hit
7      layer 1 and 5 bases, window start, slot mask (the candidate)
=====  ======================================================================

Combination tests. With ``q = [s1 = s3]`` and ``w = [s1 = s2]`` the
residuals of a combination are

::

    R      = 64*(a + b)   + s1 * Z(q, w),   Z = d1 + q'*d3 - 2*w'*d2
    K      = 64*(b - a)   - s1 * F(q),      F = d1 - q'*d3
    K + 3R = 64*(2a + 4b) + 2*s1 * V(q, w), V = d1 + 2*q'*d3 - 3*w'*d2

where ``q'`` and ``w'`` are +1 when ``q`` and ``w`` hold and -1 otherwise.
The four ``Z``, two ``F`` and four ``V`` are formed once per pair. The range
tests are symmetric, so a combination only adds or subtracts the pair's
multiple of 64 on the bits above the low six (five for ``V``). The range
tests and ``|R|`` are written as bit logic, because yosys maps a compare
operator to a carry chain of its full width.

Order. Every combination gets a key of ``|R|`` with a fail bit above it,
five bits of ``|R|`` in A and seven in B, since a passing ``|R|`` is at most
``T_R``. The 28 compares of key pairs are registered in the fourth cycle.
From them, a combination with no passing combination ahead of it becomes
the first and one with exactly one ahead the second. The tie rule (lower
index first) decides which of the two compares of a pair is strict.

Stereo predictions. With ``alpha = H - G``, ``beta = H + G`` and
``gamma = 256 - 2*H`` for each stereo layer,

::

    G*K + H*R + 256*s2*d2 = 64*(alpha*a + beta*b) + alpha*s1*d1 + beta*s3*d3 + gamma*s2*d2

The products ``alpha*d1``, ``beta*d3``, ``gamma*d2`` and the cell part
depend on the pair only. Each kept combination adds four terms and enters a
negative one as its complement plus one, so a prediction is one four-input
sum instead of the earlier carry-save tree over the shifted ``K`` and
``R``. The cell part also carries ``256*rho`` and a constant per layer, so
that the layer 1 and 5 bases come out of one addition. In variant A, ``H``
is the same in every layer and ``G`` steps by 128, and with ``h = [U mod 256
>= 128]`` for the layer 3 sum ``U``,

::

    Q1 = Q2 + floor((h - K) / 2)
    Q3 = Q2 + floor((K + h) / 2)

so only the layer 3 sum is built. Variant B builds all three. Combination 1
of a candidate without a second one keeps its former outputs (``R = K = 0``,
no signs, predictions at the middle hit), which are still written to the
queue.

Layer 3 window. For a passing combination ``|13*K + H*R|`` is at most
11,740 in A (``|K| <= 720``, ``|R| <= 28``) and 12,624 in B (``|K + 3R| <=
720``, ``|R| <= 96``), so ``Q2 - 64*rho - 32`` lies between -81 and 80 u.
The window start ``floor((Q2 - 480) / 64)`` is therefore 9 to 6 cells below
the middle hit's cell ``rho``, and the window ends at most 11 cells above
it. The lane takes the valid bits of the 21 cells from ``rho - 9`` on with a
five-level shifter in the sixth cycle and picks one of four starts in the
seventh. These cells never reach the edge of the slice, so the zero padding
and the 101-position shifter over the padded bits are gone. The valid
bits of the test copy do not change during a test phase, so reading them
one cycle earlier than before gives the same bits. ``rho`` is common to all lanes, so
in an engine the lanes can share this shifter.

Results
-------

Lane alone, ``tests/engine/ooc_part.sh <A|B> engine_circle <folder>``
(yosys 0.69 ``synth_ecp5 -nowidelut``, nextpnr-ecp5 ``--85k --package
CABGA554 --speed 7 --out-of-context --placer static --freq 107``). LUT4
sites count a CCU2C twice and equal nextpnr's "Total LUT4s". The lane has no
distributed RAM and no multiplier.

=======  ===========  =====  =====  ==========  =====  ====  ==========
Variant  Source       LUT4   CCU2C  LUT4 sites  FF     MULT  Fmax (MHz)
=======  ===========  =====  =====  ==========  =====  ====  ==========
A        ``27e8b18``  2,746  555    3,856       1,122  0     73.28
A        ``5cb9a9a``  1,193  214    1,621       758    0     138.10
B        ``27e8b18``  2,807  639    4,085       1,129  0     75.41
B        ``5cb9a9a``  1,829  339    2,507       954    0     134.97
=======  ===========  =====  =====  ==========  =====  ====  ==========

::

    27e8b18, A: ERROR: Max frequency for clock 'clk': 73.28 MHz (FAIL at 107.00 MHz)
    27e8b18, B: ERROR: Max frequency for clock 'clk': 75.41 MHz (FAIL at 107.00 MHz)
    5cb9a9a, A: Info: Max frequency for clock 'clk': 138.10 MHz (PASS at 107.00 MHz)
    5cb9a9a, B: Info: Max frequency for clock 'clk': 134.97 MHz (PASS at 107.00 MHz)

The worst path of both variants is now the cell part of the pair products
(7.2 ns in A, 7.4 ns in B). At ``27e8b18`` it was the choice of the kept
combinations in A (13.6 ns) and the window start and cut in B (13.3 ns).

The next table gives the lanes of one engine, wired as ``seeding_engine``
wires them (pair data per lane, ``rho``, cycle, middle hit and valid bits
shared). They were synthesised with the same yosys commands in a wrapper
that is not in the repository, without placement. As in the engine, yosys
merges the logic that the lanes share, chiefly the window's shifter and the
middle hit's products. The 10,885 sites of the run record "Area study" for the
four lanes of A were measured on the lane of the first rules, which kept
one combination.

=======  ===========  =====  ======  =====  ==========  =====
Variant  Source       Lanes  LUT4    CCU2C  LUT4 sites  FF
=======  ===========  =====  ======  =====  ==========  =====
A        ``27e8b18``  4      10,844  2,202  15,248      4,185
A        ``5cb9a9a``  4      3,930   808    5,546       2,495
B        ``5cb9a9a``  8      12,658  2,376  17,410      6,155
=======  ===========  =====  ======  =====  ==========  =====

The whole engine was synthesised with the commands of
``tests/engine/ooc.sh`` and not placed. For variant A at ``27e8b18`` this
took 107 minutes, most of them in ABC9 mapping, which the runs of the run
record "Seeding engine out-of-context timing" had stopped after 50. At
``5cb9a9a`` it took 14 minutes for A and 33 for B.

=======  ===========  =======  ======  =======  ======  ==========  ======
Variant  Source       LUT4     CCU2C   DPR16X4  DP16KD  LUT4 sites  FF
=======  ===========  =======  ======  =======  ======  ==========  ======
A        ``27e8b18``  66,506   13,176  1,506    20      101,894     26,816
A        ``5cb9a9a``  57,460   11,818  1,506    20      90,132      25,268
B        ``5cb9a9a``  103,759  23,705  3,645    34      173,039     43,956
=======  ===========  =======  ======  =======  ======  ==========  ======

The engine of A is 11,762 LUT4 sites smaller, somewhat more than its four
lanes alone, and both engines still exceed the device's 83,640 on their
own. No engine uses a multiplier.

The products stay in LUTs. Written as plain products they map to
MULT18X18D, 5 per lane in A and 13 in B, and the lane shrinks by about 130
sites in A and 300 in B. With the middle hit's products shared, an engine
would need 17 multipliers in A and about 80 in B, against the 20 per engine
that the customer's estimate allows (a variant of the lane, not
committed).

Checks
------

``make engine-vectors`` passes at ``5cb9a9a`` (``40 passed, 0 failed``), so
every vector and count of the 40 engine files matches the model. ``make
engine-test`` fails only on the result time, as before. No file has a mismatch, the worst result time is 28 cycles
after test cycle 39 against 18, and the checker's self-test catches all ten
planted errors.

The lane was also compared with the lane of ``27e8b18`` cycle by cycle in a
Verilator bench that is not yet part of the repository. It drives every
``a`` and ``b`` from ``-W`` to ``W`` with every ``(d1, d2, d3)``, random
``rho`` and hit IDs, an idle slot in 20 and a reset in about 50,000 cycles.
The valid bits are random and change only while the lanes are idle, as
during a test phase. ``found`` matched in every cycle, and every candidate output
matched whenever the earlier lane gave a candidate:

=======  =========  ==========  ======================
Variant  Pairs      Candidates  Candidates with two
=======  =========  ==========  ======================
A        5,537,792  974,782     759,425
B        9,469,952  1,958,742   1,706,888
=======  =========  ==========  ======================

The bench fails on a lane whose tie rule is reversed (131,829 mismatching
candidates in the first 2,000,000 pairs of A).

Not run
-------

The engine of variant B at ``27e8b18`` was not synthesised, and neither
were the eight lanes of B at that commit together, so B has no figure
before the change beyond the lane alone. No
engine was placed, so the lane's timing inside an engine is not known. The comparison bench is not yet in the repository and
so is not part of ``make test``.

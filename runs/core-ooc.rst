Core out-of-context timing
==========================

The hit router and the seed merger were each synthesised and placed alone at
107 MHz, which leaves a third of margin on the 80 MHz core clock for the
full design. Both were built with yosys 0.69 (``read_slang``,
``synth_ecp5 -nowidelut``) and nextpnr-ecp5 0.11.1 (``--85k --package
CABGA554 --speed 7 --out-of-context --placer static --freq 107``).
``make core-ooc`` repeats the runs into ``build/core/ooc/`` and fails when a
unit misses 107 MHz, which the merger still does.

Results
-------

=========  =====  =====  =======  ===========  ==========  =========================================
Unit       LUT4   FF     DPR16X4  COMB cells   Fmax (MHz)  Worst path
=========  =====  =====  =======  ===========  ==========  =========================================
router     8050   1756   840      13200 (15%)  112.5       slice stage: captured wire number to a
                                                           queue rank
merger     10280  5113   0        10566 (12%)  90.8        probe stage: decoded hit IDs through
                                                           the used-map lookup into the
                                                           judgement, 11.0 ns
=========  =====  =====  =======  ===========  ==========  =========================================

::

    hit_router:  Info: Max frequency for clock 'clk': 112.46 MHz (PASS at 107.00 MHz)
    seed_merger: Warning: Max frequency for clock 'clk': 90.83 MHz (FAIL at 107.00 MHz)

Both lines and the table come from ``make core-ooc`` at ``6ddc2d4``. The
router passes at 107 MHz. The merger now clears the 80 MHz core clock with
margin but still misses 107 MHz, and it is a little over half its former
size (section "Merger restructure" below). COMB cells include the
LUTs that nextpnr spends on the write ports of distributed RAM. The router's
840 DPR16X4 hold the queue entries, five banks of 8 x 25 bits per queue.

Router
------

The first router registered the five arriving hits once and then did the
whole push in one cycle: slice check, rank among the queue's pushes, room
check against the occupancy, and the bank and owner-table writes.

::

    Info: Max frequency for clock 'clk': 62.94 MHz (FAIL at 107.00 MHz)
          ... sense_layer[1].accept ... place ... accept ... owner

We moved the slice check and the ranks into a stage of their own between
the capture register and the queues, so the queue stage starts from
registered push bits, ranks and push counts. The router's window therefore
runs two cycles behind the receivers' window, and the bins open at core
cycle 24. A queue has written its last hit by router window cycle 47 (core
cycle 71), so the test phase still starts at core cycle 74. The next limit was the per-event drop count, a sum over all
24 queues added to the running total in one cycle. The sum now passes two
registered adder stages, and the report follows the window's close by four
cycles, which the schedule has room for. Then the queue loop itself was the
worst path: binary occupancy, pop, room for each rank, accept, owner-table
write. The fill level is now a thermometer code, so the pop is one bit, the
room for rank ``r`` is bit ``7 - r`` of the level after the pop, and the
refill is a shift by the push count. Head and tail stay binary for the bank
addresses.

======================================  ==========
Router version                          Fmax (MHz)
======================================  ==========
one input register, push in one cycle   62.9
capture and slice stages                77.1
drop sums in two adder stages           99.2
thermometer fill level                  113.5
======================================  ==========

Merger
------

The first merger had three stages (order, select and decode, check). Its
check stage reduced the 192-bit used-hit map against both seeds' masks, kept
or dropped the pair and wrote the output words in the same cycle. It also
needed a copy of the work area into the output register after the last
pair, which pushed the record one cycle past core cycle 150.

The merger now has four stages. A probe stage looks the pair's hit IDs up in
the used-hit map, which lacks only the pair in the check stage, and compares
them with that pair and with each other. The check stage combines these bits
with the previous pair's keeps. The words go into one of two register banks,
so no copy is needed. Both words of a pair are written before the keeps are
known: the next free slot takes the first word if it is kept and the second
otherwise, the slot after it takes the second word, and the output hides the
slots past the count. The order stage lets a head run past its list's end
instead of gating each step with the valid bits.

We also tried to take the previous pair's keeps out of the check stage by
judging each pair for all four outcomes of the pair ahead. Done in the probe
stage, this put the outcome logic behind the 192-to-1 lookups. Done side by
side in the check stage, synthesis merged it back into one chain. Both were
slower and were dropped.

==========================================================  ==========
Merger version                                              Fmax (MHz)
==========================================================  ==========
three stages, used-map reduce and writes in one stage        70.9
four stages, banks in LUT RAM                               79.9
register banks, early writes, revised stereo rule           87.6
mask decode in the probe stage                              74.5
order stage without valid gates (this version)              85.4
outcomes of the pair ahead judged in the probe stage        78.7
outcomes judged side by side in the check stage             80.4
==========================================================  ==========

The fourth row was limited by the order stage (13.4 ns from a held bucket
key through the pick to the head register), which had not been the worst
path before, and the fifth row shortened it.

The engines deliver their results up to 28 cycles after test cycle 39 in
the top-level cases, where the schedule allowed 18, so the merge no longer
starts at a fixed cycle. It starts when every engine has reported (from
core cycle 108 on, at the latest at 148), runs only the pairs that hold
seeds and fit before the record, and shows its result at the record strobe
(``publish``) in core cycle 152. The runs below are of the merger with these
changes, one seed each.

============================================================  ==========
Merger change                                                 Fmax (MHz)
============================================================  ==========
pair count from the seeds, publish may take the last check    81.4
publish a cycle after the last check                          79.1
heads cleared while idle, off the pair count (this version)   76.3
============================================================  ==========

The first row put the check stage in front of ``position_out``. The second
had the order stage as its worst path (12.65 ns from a held key to a head
enable, where the head now also cleared at the variable last pair), and
the third took the pair count off the head enables. Its worst path is the
check stage again.

Merger restructure
------------------

We rebuilt the merger for size and depth. Its ports, its latency and every
result stay as they were: ``make core-units`` passes, and so does ``make
tb-ci`` (A nominal, B nominal, A transmit reset, every output bit and a
latency of 950 bits on every event). The run record "Area study" put 31% of
the merger's gate cells in the eight 16-to-1 head multiplexers of 72 bits
and another large share in the 192-bit hit masks. The changes are these:

* Each engine list is read in its even and odd entries through one-hot
  positions. A head and the entry after it always fall in different halves,
  so the two reads per engine are 8-to-1 instead of 16-to-1. The order stage
  holds the keys of four entries per list and the order between the heads,
  worked out a cycle early. Two picks move two lists by (0, 0), (1, 0),
  (1, 1) or (2, 0) in some order, so ten key comparisons per pair of lists
  cover every outcome.
* The select stage decodes the pair's hit IDs into a row of 16 IDs and a
  column, and compares them with the pair a stage ahead and with each other.
  The used-map lookups in the probe stage are AND-OR trees over the decoded
  IDs, about half as deep as multiplexers on the binary IDs.
* The probe stage judges each seed for the four keep patterns of the pair
  ahead, and the check stage only picks by the keeps. The slot count adds
  the registered keeps, so the keeps reach no adder.
* The kept words go into a work bank of 32 slots. The two slots a pair may
  write always differ in parity, so each half of the bank takes one word
  per cycle and no slot needs a multiplexer. The bank is copied to the
  record at ``publish``, which clears the slots past the count.
* The merge runs as many pairs as the limit allows, at most 16. Pairs past
  the last seed hold no valid seed and keep nothing. The left-out count is
  worked out from the counts held at the start.

The last change mattered more than its size suggests. While it recovers
area, ABC9 lets every path of the module grow to the delay of the deepest
one, and that path ran from the engines' counts through three adders to the
pair count, a path that nextpnr does not time out of context. The mapping
delay in the synthesis log fell from 5921 ps to 4847 ps without it, and the
probe stage went from 12 to 10 LUT levels.

An earlier restructure that was never committed, with one-hot list reads
and a record copied at ``publish``, passed the merger testbench but placed
at 64.9 MHz. Its count came from a priority encoder on the one-hot
slot position and cleared the record's slots through it (15.4 ns). We kept
its order stage and list reads and replaced its check stage and record.

===================================================  =====  =====  =====  ==========  ==========
Merger                                               LUT4   CCU2C  FF     LUT4 sites  Fmax (MHz)
===================================================  =====  =====  =====  ==========  ==========
before, ``dd6c2e0``                                  17793  187    4779   18167       76.3
one-hot reads, record copied at publish              12749  82     4842   12913       64.9
parity-written bank, AND-OR lookups                  10468  146    5151   10760       88.0
judgement in the probe stage, ``78aa637``            10504  88     5119   10680       84.1
comparisons in the select stage, pairs from the      10296  83     5113   10462       93.1
limit, ``7579441``
after, ``6ddc2d4``                                   10280  82     5113   10444       90.8
===================================================  =====  =====  =====  ==========  ==========

LUT4 sites count a CCU2C as two LUT4, as in the area study, and nextpnr
reports the same figure as "Total LUT4s". The last two rows are ``make
core-ooc`` at the named commit. The others are the same yosys and nextpnr
commands run on the merger file alone (the file at ``dd6c2e0`` for the
before row, which matches the results table before this round). Every row
was placed once with nextpnr's default seed, so the order of the rows
between 84 and 88 MHz says little, and only the last two steps are clear
gains. The last two differ only in the handling of a pair limit of 0 and
in attributes that did not change the mapping, so their 2.3 MHz apart is
the spread of a single placement.

Synthesis runs with parts taken out show where the remaining area is. The
list reads take 2,882 LUT4 and the comparisons 1,174 (run on the
parity-written version), and twelve lookups synthesized alone take 1,971
LUT4 with their ID decoders. The area study's estimate of 4,000 sites for
the merger assumed that the engines keep their lists in LUT RAM, which
changes the engine-to-merger interface. With the lists in the engines'
result registers the reads alone come near that figure, so the merger
cannot reach it on its own.

The worst path is now the probe stage, from the decoded hit IDs through the
used-map lookup into the judgement, 10 LUT levels of which routing takes
about four fifths. Moving the judgement back into the check stage puts it
into the loop from one pair's keeps to the next (87.0 and 88.0 MHz in the
two runs with it there), and a fifth stage would put the last check after
core cycle 151. The next candidates are a shallower start path through the
order stage, now the deepest path of the module, and a split of the
judgement between the probe and check stages.

Merger start stage, not kept
----------------------------

A third attempt gave the start cycle a job of its own: it only loaded the
keys of the first entries of each list, the order between the heads and a
present bit per entry, and picked nothing. The select stage was folded into
the order stage (read, pick and ID decode of the pair) and the probe stage
(compares with the pair ahead), so the schedule stayed the same. The counts
and buckets then reached the load registers through 4 LUT levels instead of
11 and a carry chain, and the merger lost 110 LUT4 sites and 557 flip-flops.
It passed ``make core-units`` and ``make core-mutants``.

=====================================================  =====  =====  =====  ==========  ===============================
Merger                                                 LUT4   CCU2C  FF     LUT4 sites  Fmax (MHz), seeds default, 2, 3
=====================================================  =====  =====  =====  ==========  ===============================
kept, ``6ddc2d4``                                      10280  82     5113   10444       90.8, 91.0, 88.4
far keys through one-hot positions only                10111  66     5133   10243       93.9 (seed 1)
load cycle and no select stage                         10206  64     4556   10334       88.1 (seed 1)
=====================================================  =====  =====  =====  ==========  ===============================

The last two rows are the yosys and nextpnr commands of ``make core-ooc`` on
the merger file alone, placed once each. Out of context the gain did not
show: ABC9 still mapped to 10 LUT levels, and the worst path moved into the
order stage, from the head order through the pick, whose selects each drive
72 bits of eight list reads, and the ID decode into the probe registers
(11.35 ns, 9.23 ns of it routing). We did not find what now sets ABC9's
mapping depth. The change was not kept, because it was slower on its one
placement and its top-level cases had not finished. With the restructure
above (90.8 MHz) and the first merger (76.3 MHz), this is the third attempt
that misses 107 MHz. The next candidates are duplicated pick selects to cut
the fan-out of the worst path, and finding the path that sets the mapping
depth.

Not checked
-----------

Out of context, nextpnr times only register to register paths, so the paths
from the receivers' registers into the router's capture stage and from the
engines' result registers into the merger's order stage are not timed here.
The order stage reads the engines' bucket and count fields combinationally
in its first cycle, through the key comparisons and the pick to the order
registers (12 LUT levels in the mapped netlist). In the full design that
path starts at the engines' result registers and the merge start, and it
is likely to be the merger's worst. Each run used one placer seed. The
merger still misses 107 MHz. The merge testbench drives only a pair limit
of 16, so the shorter limits of late engines are covered only by the
top-level cases. Whether the core fits next to four engines has not been
checked.

Router restructure
------------------

The router took 13,158 LUT4 sites, of which 5,040 were the 840 DPR16X4 of
its queues, against a budget of 6,000. Counting the gate cells by source
line before ABC showed where the rest went: 2,400 in the read multiplexer
behind the five banks of each queue, 2,040 in the capture multiplexer (each
of the five capture registers selected from all 24 lanes through a computed
lane number), and about 4,500 in the queue control, of which the refill of
the fill level (1,632), the bank addresses (744) and the room checks (624)
were the largest. The storage cost five banks per queue because a queue can
take five hits in a cycle, and every bank needs its own read port.

We now write the data of a routing cycle once, as a row of the five
positions, and let the queues hold only row numbers and position masks:

* Each hit is stored as its drift time and a cell base, the cell for an
  engine with an even index. An odd engine flips the top bit of the cell,
  so the same row serves all four engines. The hit ID follows from the row
  number (slot and group) and the position.
* Every queue has its own copy of the rows in three DP16KD, written by the
  slice stage one cycle before the push and read at the address of the next
  head. Positions 0 to 3 sit in two memories of four 9-bit words per row,
  where a 9-bit read port picks the position, and position 4 in a third. The
  read multiplexer shrinks to one 2-to-1 per output bit.
* A queue keeps its head row with the position written next and the
  positions after it, and a FIFO of eight later rows in LUT RAM (four
  DPR16X4). The thermometer fill level stays as it was and decides the room.
* The capture stage selects position ``p`` from the five lanes ``5*g + p``.
* The drops of an event are its pushes less its writes, since every accepted
  hit is either written or flushed at the close. This replaces a drop count
  per queue and the adder tree over the 24 queues.
* Ranks and push counts come from constant tables over the registered push
  bits in the queue stage. Written as sums, they had become carry chains.

The first version passed all tests and fitted the budget but placed at 96.8
MHz. ABC9 had mapped it to 11 LUT levels, set by the slice stage, where the
compares, the push bits, the ranks and the per-cycle counts formed one
chain. Sharing six registered targets between the compares, registering
only the push bits and counting a stage later brought the mapping to 7
levels.

=========================================  =====  =====  =======  ======  ==========  =====  ================
Router                                     LUT4   CCU2C  DPR16X4  DP16KD  LUT4 sites  FF     Fmax (MHz)
=========================================  =====  =====  =======  ======  ==========  =====  ================
before, ``aefea8a``                        8050   34     840      0       13158       1756   112.5
rows in block RAM, ``fcb1d45``             4251   90     96       72      5007        1347   96.8
shared targets, counts a stage later       4323   93     96       72      5085        1358   113.6
ranks from tables in the queue stage,      4095   93     96       72      4857        1070   128.9
``3fd4fd7``
comments and order only, ``d959593``       4068   93     96       72      4830        1070   111.2, 118.3,
                                                                                                 131.5
after, ``41c18db``                         4086   93     96       72      4848        1070   130.7, 126.8,
                                                                                                 132.6
=========================================  =====  =====  =======  ======  ==========  =====  ================

::

    Info:     Total LUT4s:      4848/83640     5%
    Info: 	              DP16KD:      72/    208    34%
    Info: 	          TRELLIS_FF:    1070/  83640     1%
    Info: Max frequency for clock 'clk': 130.67 MHz (PASS at 107.00 MHz)

LUT4, CCU2C, DPR16X4, DP16KD and FF are yosys counts, and LUT4 sites is
nextpnr's "Total LUT4s". The rows with a commit are ``make
build/core/ooc/hit_router_pnr.log`` at that commit, and the lines above are
from the last of them. The before row and the third row (a version between
two commits) are the same yosys and nextpnr commands on the file alone.
Every row was placed with the default seed, and the last two also with seeds
2 and 3 (the same commands with ``--seed``). The last two commits changed
only comments, declarations and a simulation check, yet ABC9 mapped them
with 27 fewer and 18 more LUT4, so about 30 LUT4 is the noise of the
mapping. At ``d959593`` the default seed gave 111.2 MHz, with the worst path
from the FIFO pointers through the choice of the next row into a row RAM
address, 9.0 ns of which 7.3 ns is routing. Its last hop alone takes 3.8 ns,
from a queue placed in column 46 to its DP16KD in column 116, so the margin
over 107 MHz depends on where the placer puts each queue against its three
block RAMs. The earlier table's 13,147 sites for the router come from an
older synthesis run with 11 fewer LUT4. Of the 4,095 LUT4 at ``3fd4fd7``,
the 24 queues take 2,641 (110 each), the outputs 576, the capture
multiplexer 385 and the slice stage 364.

The router passes ``make core-router`` (with a new check that every report
comes in router window cycle 52), ``make core-standin`` and ``make
core-planted`` at every commit, and ``make core-mutants`` (12 of 12 caught)
at ``41c18db``. Two simulation checks in the router stop the run when a
queue holds rows while its level is zero, or when it writes a row that it
read while the row was being written. The row RAMs leave that collision
undefined (``no_rw_check``), which spares yosys's bypass logic, and the
second check shows that such a read is never used. Each check was seen to
fire on a damaged copy of the router (the head flag forced on while entries
wait, the rows written a cycle late). ``make tb-A`` passed all 15 cases of
variant A at ``3fd4fd7`` and again at ``41c18db``, among them
``top_A_nominal``, ``top_A_max_hits`` and ``top_A_engine_edge``, with every
output frame equal to the model's. ``make tb-B`` passed all 9 cases of
variant B at ``d959593`` and again at ``41c18db``.

Three things got worse. The router now uses 72 of the device's 208 DP16KD,
where it used none. The whole image of variant A synthesized at ``deab943``
used 92 (run record "Full-size place and route of variant A"), so the two
together come to 164. The CCU2C count rose from 34 to 93, mostly the lane
adders of the hit IDs. The writes into the engines now start at a block
RAM's clock-to-output time instead of a LUT RAM read. Out of context nextpnr
does not time that path, so we placed the router at ``3fd4fd7`` once inside
a wrapper that registers its inputs and outputs, with the same yosys and
nextpnr commands. The wrapper is not kept in the repository. It reached
131.8 MHz, and its worst path was again the row-RAM address, so the paths
from the block RAM to the output registers met 107 MHz in that run. The
engines' own logic behind ``wr_cell`` is not in that wrapper.

Not run: ``make core-ooc`` as a whole (the merger's part was not repeated)
and the netlist runs. The router testbench drives one event per slot, so a
window closed early by a start inside it is covered only by the top-level
reset and sync cases. The results table at the top of this record still
shows the router before this restructure.

Router queues out of block RAM
------------------------------

The whole image of variant A needs 232 DP16KD against the device's 208, and
72 of them were the router's: every queue kept its own copy of the rows in
three DP16KD. A queue reads one hit of any recent row in every cycle, so each
queue needs a read port of its own, and a row of five hits is 85 bits while
a DP16KD takes at most 36 bits per write. With one DP16KD per queue, 49 bits
of every row must therefore be held somewhere else, and no sharing of a block
between queues helps, because both ports of a block would then be read ports.

A queue only ever reads recent rows. A hit pushed in router cycle ``P`` is
written into the engine by cycle ``P + 8`` at the latest, its row was written
in ``P - 1``, and its read goes out in the cycle before its write, when the
row of cycle ``P + 8`` is being written. At most nine rows are in use at once.
The part of a row outside block RAM therefore goes into a LUT RAM ring of
sixteen rows, addressed by the low slot bit and the group (four bits of the
row number), which differ for any ten consecutive rows.

Each queue now has:

* one DP16KD with the low nine bits of positions 0 to 3, four 9-bit words per
  row, so that its 9-bit read port still picks the position;
* a ring of 16 rows by 49 bits in LUT RAM (13 DPR16X4) with the upper eight
  bits of every position and the low nine bits of position 4, read
  asynchronously at the next head and registered behind a 4-to-1 select;
* the upper bits of position 4 registered apart, so that the 2-to-1 select
  behind the registers (present before for position 4) covers them too.

Two changes then took logic depth out of the queues. The next row is chosen
from a registered flag for a non-empty FIFO instead of a compare of the
pointers (the FIFO holds at most seven rows, because the head holds a hit of
its own, so equal pointers always mean empty). A queue now empties on entry to
the closing cycle, through its level, head flag and FIFO flag, instead of
during it, so ``closing`` no longer reaches the pop, the room checks or the
choice of the next row. Its state after the closing cycle is the same as
before, and so are its writes and the drop counts.

=========================================  =====  =====  =======  ======  =====  ==========  ===================
Router                                     LUT4   CCU2C  DPR16X4  DP16KD  FF     LUT4 sites  Fmax (MHz)
=========================================  =====  =====  =======  ======  =====  ==========  ===================
before, ``9129f2d``                        4086   93     96       72      1070   4848        130.7
whole rows in a LUT RAM ring               5756   93     624      0       1478   9686        98.7
positions 0 and 1 in block RAM             5185   93     408      24      1478   7819        113.4
low bits of positions 0 to 3 in block      4904   93     408      24      1478   7538        108.8, 107.6, 106.2
RAM, ``759da6d``
hit IDs from a table, middle cells         5125   21     408      24      1474   7615        109.0
narrowed (not kept)
FIFO flag, position 4 chosen behind the    4732   93     408      24      1694   7366        111.5, 118.4, 115.7
register, ``09e5238``
queues empty on entry to the closing       4525   93     408      24      1694   7159        124.5, 124.2, 123.9
cycle, ``5af1d94``
=========================================  =====  =====  =======  ======  =====  ==========  ===================

::

    Info:     Total LUT4s:      7159/83640     8%
    Info: 	              DP16KD:      24/    208    11%
    Info: 	          TRELLIS_FF:    1694/  83640     1%
    Info: Max frequency for clock 'clk': 124.53 MHz (PASS at 107.00 MHz)

LUT4, CCU2C, DPR16X4, DP16KD and FF are yosys counts, and LUT4 sites is
nextpnr's "Total LUT4s" (a LUT4, two per CCU2C and six per DPR16X4). The rows of
``9129f2d``, ``759da6d`` and ``5af1d94`` are ``make
build/core/ooc/hit_router_pnr.log`` at that commit, and the lines above are
from the last. The other rows are the same yosys and nextpnr commands on a
copy of the file, which for ``09e5238`` is the committed file itself. The
first figure is the default seed, and seeds 2 and 3 are the same nextpnr
command with ``--seed`` on the same netlist. The netlist of ``5af1d94`` came
out the same as that of its copy without the new comment, whose seeds 2 and 3
are given. The variant with the hit IDs from a table traded 72
CCU2C for 221 LUT4 and was larger in sites, and yosys did not drop the ring
bits that the middle queues never read.

The router now uses 24 DP16KD instead of 72, so the image of ``f158d3a``
would need 184 of the 208 by count, but it takes 2,311 more LUT4 sites than
before and misses the budget of 6,000 by 1,159. The ring costs 1,872 sites and
the row FIFOs 576, and the selects behind the rings and the block RAM take
about 980 LUT4. The whole row in LUT RAM, with no block RAM at all, needs
9,686 sites, so a router without block RAM is further from the budget. We did
not find a structure that meets both figures. Each queue needs a read port of
its own on the last nine rows, block RAM gives one per DP16KD and holds only
36 bits of a row per write, and LUT RAM costs 1.5 sites per bit and read port.
Counted by the nets they drive, the queues take 3,669 of the 4,525 LUT4
(153 each: refill 27, choice of the next row 25, arrivals and room checks 24,
FIFO output 15, position selects 41, hit ID 6 and 15 in the pointers and
flags), the capture multiplexer 358 and the slice stage about 310.

Up to ``09e5238`` every version was limited by one kind of path: from a
queue's FIFO pointers, its push bits or ``closing``, through the choice of
the next row and the ring read, into the position select. It took 10.14 ns
and eight LUT levels with whole rows in LUT RAM, and 8.8 to 9.2 ns and seven
or eight levels in the others. At ``09e5238`` it started at ``closing``,
whose first hop alone took 2.37 ns of routing to the far queues, which is
why the last change took ``closing`` out of the queues.

The worst path of ``5af1d94`` runs from ``window_cycle`` through the compare
that makes ``closing_next`` to the synchronous clear of the queues' levels
(8.03 ns, four LUT levels and 6.38 ns of routing, of which 2.34 ns carry
``closing_next`` across the array and 2.18 ns the clear to one queue).
Registering ``closing_next`` a cycle earlier would take the compare off this
path.

The router passes ``make core-router``, ``make core-standin`` and ``make
core-planted`` at each of the three commits, and ``make core-engine`` at
``759da6d`` and ``5af1d94``. At ``5af1d94`` ``make core-sequencer``, ``make
core-merger`` and ``make core-mutants`` (10 of 10 caught) pass too, and ``make
tb-ci`` passes all 24 cases (15 of A, 9 of B) with 0 problems in every check,
with the receive bank of ``9504f02`` in the build (29.4 minutes with ``make
-j2 TB_JOBS=1``). Two new simulation checks stop the run when a queue writes a hit
whose ring slot has since taken another row, and when the FIFO flag differs
from the pointers. Each was seen to fire on a damaged copy built with the
router testbench: a ring of eight slots (``ring_slot`` returning the group
only) failed at event 42 with ``queue 0.0 reads ring slot 1 after its reuse``
and a wrong drift, and a FIFO flag set only by a put failed with ``queue 3.1
FIFO flag differs from its pointers``. The closing change is only exercised
at the end of each window by the router testbench. A window closed early by a
start inside it is covered by the top-level reset and sync cases.

Not run for this section: ``make core-ooc`` as a whole (the merger's part),
the whole image, the netlist runs, and place and route of the router
inside a wrapper that times its outputs. The outputs still leave through one
2-to-1 select behind registers, as before.

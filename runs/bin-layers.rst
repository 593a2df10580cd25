Bin layers of the coincidence engine
====================================

Each engine bins its hits in five instances of ``engine_bitline_layer``: the
axial layers 0 and 4 (48 cells, one bit per bin and slot, ``P`` slot readers)
and the stereo layers 1, 3 and 5 (64 cells, one bit per bin, ``L``
readers). A layer keeps the bit arrays of the four bin spaces in LUT RAM
with the space as the address, so the space under test is read without a
multiplexer and a new space is cleared in its opening cycle, and it keeps a
slot store per reader in block RAM. This record covers a rework of the write
path and of the slot store reads. The five layers of variant A went from
6,203 to 3,422 LUT4 sites and those of B from 6,651 to 3,428. The outputs are
unchanged for every input the router can send, and the block RAM count is
still one DP16KD per reader.

Where the area was
------------------

At commit ``9129f2d`` the five layers of A took 3,791 LUT4, 402 DPR16X4
(2,412 sites) and 14 DP16KD. Most of the DPR16X4 cannot go. The arrays are
read whole in every cycle, four bits per DPR16X4, so 64 (stereo) or 96
(axial) of them hold the bins, and the nibble store takes three or four
more.
We synthesized one stereo layer alone and took out one part at a time. The
LUT4 went to these parts:

* every cell had its own write word, ``(take && select[cell]) ? entry : '0``,
  which is one LUT4 per stored bit (256 in a stereo layer, 384 in an axial
  one),
* the slot stores carried yosys's read-during-write logic, an address compare
  and a bypass register per reader,
* the one-hot cell select and the write enable took about two LUT4 per
  cell,
* the two slot bits per cell and their lookup by the arriving cell took 80 to
  105 LUT4 per layer.

What changed
------------

All cells now share one write word, ``open ? '0 : entry``. This is correct
only because the router never writes in the cycle that opens a space, and
the layer now relies on that and asserts it. The sequencer raises
``route_start`` at core cycle 22 of an event and ``bin_open`` at 24. In the
router, ``start_late`` follows ``start`` by one cycle, and ``closing`` is
set in the next cycle whenever a window is still running. So ``closing`` is
high in every opening cycle that follows a window, and it blocks every pop
(``pop = !closing && level[0]``). When no window was running, the last close
emptied the queues. The first pushes of the new window then come in its
cycle 0, which is the opening cycle, so nothing can be popped before the
next cycle. ``core_top`` wires both signals straight to the engines, and the
engine delays both by one register. A write in an opening cycle therefore
never reaches a layer. The earlier layer wrote such a hit into the new space,
and the layer comparison and the line stage bench both drove that case on
purpose. They no longer drive it. ``steps-layer-check`` now plants one such
write and requires the layer's error, and ``core-engine`` runs the real
router and sequencer with the assertion in place.

A cell's write enable is a register that is set from the write address and
the opening only. Its input is one LUT4 per cell, fed by two one-hot groups
of eight that are decoded from the cell number. The enable no longer waits
for the slot lookup. A dropped write (both slots full) still enables its
cell, but it writes to the upper half of an eight-entry address range, which
is never read. The same enable sets the cell's first-slot flip-flop, and the
opening clears these flip-flops as a synchronous reset, so they need no LUT4
of their own. Whether the second slot is taken is kept in a 64 by 1 LUT RAM
that every take writes. Every first hit overwrites it, so it is read only
through the first-slot flip-flop and a stale entry is never seen. This
replaces 64 flip-flops and their 64-to-1 lookup.

The slot stores are marked ``no_rw_check``, so yosys builds no bypass in
front of the read address. A read that meets a write on one address then
returns undefined data. Writes go to the space being binned and reads to the
space under test. The two spaces are the same in three cases. After a
reset the held test space is stale and no stage reads for a result. In the
``test_start`` cycle the step stage already presents the new space while an
event's last write (router window cycle 47) reaches the slot store, and the
lanes are still idle. In the sync burst of design review case 28 the event
under test has already lost its bins. The engine testbench checks this. It
keeps the spaces whose test runs, from the ``test_start`` cycle to the
engine's result, and it fails on any slot read of any layer that meets a
write in such a space, which also covers the ``test_start`` cycle. No such
meeting occurred in the 40 engine files.
``make engine-collision-check`` builds the engine with the layer's slot
writes moved to the space under test and requires that failure. After the
reset the readers do meet the first event's writes. A temporary display
on the tree of ``77336f8`` showed one such meeting in ``engine_A_nominal``
(engine 0, cycle 64, both readers of layer 1), before the first
``test_start``. The check lets it pass.

Tests
-----

=========================  ==========================================================
Target                     Result
=========================  ==========================================================
steps-layer-check          passes at ``1281504``: 200,000 cycles, 39,069 writes
                           dropped, 12,746 axial slots checked, every output equal to
                           the layer of ``10e8a17``; the planted bin rule change is
                           caught and the planted write in an opening cycle is flagged
steps-test                 passes at ``77336f8`` (8 cases; the step stage bench does
                           not contain the layer)
lines-test                 passes at ``1281504`` (8 cases)
engine-test                passes at ``cc95f26`` and ``1281504``: 40 files, 0 failed
engine-collision-check     passes at ``77336f8`` and ``1281504`` (the planted collision is
                           flagged)
engine-selftest            passes at ``d01d409`` (40 files, 0 missed); it did not build
                           from ``77336f8`` to ``4ae86c2``, because the check above
                           was compiled into the stand-in as well
core-engine                passes at ``1281504``: 50 transmit records of A and of B
                           match the model
top-lint, docs-check       pass at ``4ae86c2``
tb-ci                      passes at ``d6e2250`` (``make -j3 TB_JOBS=3 tb-ci``): all 24
                           cases, with the layer's check of opening cycles in place
=========================  ==========================================================

Size
----

``tests/engine/area.sh A seeding_engine build/area_A rtl`` (and ``B``), with
yosys 0.69 and the parts kept apart. Sites are LUT4 plus two per CCU2C and
six per DPR16X4. Rows for the five layers of an engine:

=======  =========  =====  =====  =====  ======  =====
Variant  Commit     LUT4   FF     DPR    DP16KD  Sites
=======  =========  =====  =====  =====  ======  =====
A        9129f2d    3,791  1,197  402    14      6,203
A        1281504    902    711    420    14      3,422
B        9129f2d    4,239  1,225  402    28      6,651
B        1281504    908    711    420    28      3,428
=======  =========  =====  =====  =====  ======  =====

The engine of A went from 29,920 to 27,096 sites and that of B from 58,294 to
55,076 in the same runs. The steps below were measured on one layer of A
alone (``read_slang``, ``synth_ecp5 -nowidelut``, 64 cells and two readers
for stereo, 48 cells and four readers for axial). The two rows without a
commit were taken from the working tree on the way to ``77336f8``.

=================================================  =======  =============  =============
Step                                               Commit   Stereo         Axial
=================================================  =======  =============  =============
before                                             9129f2d  705 LUT4, 68   827 LUT4, 99
shared write word, registered enables                       350, 68        363, 99
slot stores ``no_rw_check``                                 285, 68        230, 99
enables from two one-hot groups                    77336f8  248, 68        203, 99
enables without the lookup, dropped writes unread  cc95f26  239, 68        206, 99
second slot in LUT RAM                             1281504  192, 72        164, 102
=================================================  =======  =============  =============

(LUT4 and DPR16X4 per layer. The DP16KD count did not change.)

Timing
------

``tests/steps/ooc.sh layer_A`` (and ``layer_B``) places the axial layer
alone with nextpnr-ecp5 ``--85k --package CABGA554 --speed 7
--out-of-context --placer static --freq 107 --seed 1``. The stereo layer of A
was placed with the same options from a script that differs only in the
parameters (64 cells, two readers).

=================  =======  =====  =====  ======  ======
Part               Commit   Sites  FF     DP16KD  MHz
=================  =======  =====  =====  ======  ======
axial layer, A     ee19f0f  1,421  213    4       131.2
axial layer, A     1281504  776    123    4       166.0
axial layer, B     ee19f0f  1,554  221    8       137.4
axial layer, B     1281504  776    123    8       167.8
stereo layer, A    9129f2d  1,113  257    2       139.4
stereo layer, A    1281504  624    155    2       157.5
=================  =======  =====  =====  ======  ======

The earlier figures of the axial layer are from the run record "Step stage
out-of-context size and timing". The worst paths of the layers now run from
the write stage's cell register into the LUT RAM write of the bit arrays.

``make lines-ooc`` places the line stage with its three stereo layers, with
the same options. Before this work the worst path of both variants ended in
the stereo slot store's read-during-write compare (run record "Line stage of
the coincidence engine", section Timing). At ``9129f2d``:

::

    Info: Max frequency for clock 'clk': 66.40 MHz (FAIL at 107.00 MHz)
    12.67 logic    layers[2].array.slot_cell_CCU2C_S1_5$CCU2_COMB1
    13.48 logic    layers[2].array.stores[1].slots.0.0_ADA7_LUT4_B
    14.22 logic    layers[2].array.stores[1].slots.0.0_ADA9_LUT4_B_Z_LUT4_Z
    14.94 logic    layers[2].array.stores[1].slots.0.0_DOA4_TRELLIS_FF_Q_1_DI_LUT4_Z
    15.06 setup    layers[2].array.stores[1].slots.0.0_DOA4_TRELLIS_FF_Q_1

Now the path ends at the block RAM's address pin. At ``1281504``:

::

    Info: Max frequency for clock 'clk': 67.96 MHz (FAIL at 107.00 MHz)
     9.45 logic    lines.units[1].line_unit.index_LUT4_Z_5
    12.99 logic    lines.units[1].line_unit.bin_CCU2C_S1_2$CCU2_COMB1
    13.53 logic    layers[2].array.slot_cell_CCU2C_S1_5$CCU2_COMB1
    14.71 setup    layers[2].array.stores[1].slots.0.0

=======  =======  ======  ==========
Variant  Commit   Sites   Fmax (MHz)
=======  =======  ======  ==========
A        9129f2d  15,318  66.4
A        cc95f26  13,918  69.5
A        1281504  13,855  68.0
B        ed4bfec  29,273  59.4
B        cc95f26  27,713  64.3
B        1281504  27,786  61.8
=======  =======  ======  ==========

The B figure before is from the line stage's run record, and B was not
placed at ``9129f2d``. The stage with the second slot in LUT RAM is 12 DPR16X4
larger, and its A and B figures lie 1.6 and 2.5 MHz below those of
``cc95f26`` on the same path. Each was placed once, so we cannot tell how much
of that is the spread between placements. Removing the compare gave back 0.3
to 0.7 ns (15.06 ns before, 14.38 and 14.71 ns after), because it sat at the
end of the path. The rest of the path lies in the line unit: the
lowest-hit search (about 9 ns, most of it routing) and the cell subtraction.
The stage still misses the 80 MHz core clock. The layer cannot shorten the
path further without taking its read address a cycle earlier, which would
change the slot read port.

Block RAM
---------

The DP16KD count did not change. A reader needs both slots of a cell, 26
bits, in the cycle after its address, and every reader has its own address.
Each store is a 256 by 36 RAM in the pseudo dual-port mode, with one port
writing and one reading, so a DP16KD serves one reader. A second reader on
the write port would lose its read in every cycle with a write. The writes of
the next event run through the whole test phase (router window cycles 1 to 47
against test cycles 0 to 39), and the step lanes and line units read in every
cycle they test, so there are no idle cycles to move the writes into. A
narrower read does not help either, because the number of ports sets the
count, not the width. Fewer block RAMs need fewer reads per cycle, for
example one copy for two readers clocked at twice the core clock, or readers
that share their reads.

Not run
-------

The whole image was not synthesized again, so its site and DP16KD counts are
still those of the run record "Engine size". The netlist runs and the rest
of CI were not run, and the step stage was not placed again. Every placement above was run once, with the seed of
its script.

Link out-of-context timing
==========================

The two link modules were synthesized alone with Yosys (``read_slang``,
``synth_ecp5 -nowidelut``) and placed and routed with ``nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context --placer static --seed 1``. The
link clocks (``sclk``) were constrained to 160 MHz, a third above their 120 MHz
operating frequency, the edge clock to 320 MHz and the core side
(``clk_core``) to 107 MHz against its 80 MHz. ``make link-ooc`` repeats the
run with seed 1, prints the figures below and fails while any clock misses
its target.

nextpnr places IDDRX2F, ODDRX2F and DELAYF only beside a pad, and an
out-of-context run has none, so the run reads fabric stand-ins for the three
primitives (one register where the IOLOGIC register would be). Paths inside
the I/O cells and between IOLOGIC and fabric are therefore not in these
figures.

Results
-------

One ``link_rx_bank`` (12 lanes) and the ``link_tx`` (8 lanes). The top level
holds two receive banks.

==============  ============  ======  ===  ========  ===============  ===============
Module          TRELLIS_COMB  FF      EBR  LUT RAM   sclk (160 MHz)   clk_core (107)
==============  ============  ======  ===  ========  ===============  ===============
link_rx_bank    8375          4827    6    12        161.0 MHz        154.4 MHz
link_tx         5138          1883    0    117       129.9 MHz        111.4 MHz
==============  ============  ======  ===  ========  ===============  ===============

Both rows come from ``make link-ooc`` at commit ``17a7193``. The receive bank
meets the 160 MHz target with seed 1, by 0.6 %, and the transmitter still
misses it, so the target fails. Both meet the core target. The transmitter's
figures are those of ``dd6c2e0``, because its source has not changed and the
code package gained only functions it does not call. The two receive banks
together take 16 750 of the 83 640 logic cells. The spread between seeds and
small netlist changes is about 10 %, so a gain of a few percent from one seed
decides nothing.

The receive hit outputs come straight from the deskew RAM output registers
through one valid gate. An out-of-context run does not time paths to the
module ports, so that path into the hit router is left to the top level.

The worst receive path now runs from ``fill_end``, the end tag of a cut slot,
through the fill compare of one lane to the write data of its status store.
The first route reaches across the bank, because ``fill_end`` feeds the fill
logic of all twelve lanes:

::

  clk-to-q  0.46  0.46 Source fill_end_TRELLIS_FF_Q_2.Q
     logic  0.21  2.94 Source g_progress[8].status_store.0.0_WRE_LUT4_Z_C_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1.F
     logic  0.21  5.89 Source g_progress[8].status_store.0.0_WRE_LUT4_Z_C_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1.F
     setup  0.00  6.78 Source g_progress[8].status_store.0.0$DPRAM_COMB0.WD
  1.50 ns logic, 5.28 ns routing

The worst transmit path runs from the byte of the last seed symbol through the
CRC update and the encoder tables into ``split_crc``, seven LUT levels in one
cycle:

::

  clk-to-q  0.46  0.46 Source g_lane[5].encoded_byte_TRELLIS_FF_Q_4.Q
     logic  0.21  1.66 Source g_lane[5].split_crc_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_Z_D_LUT4_Z.F
     logic  0.21  7.58 Source g_lane[5].split_crc_TRELLIS_FF_Q_15_DI_LUT4_Z_D_LUT4_B_Z_LUT4_Z_3.F
     setup  0.00  7.70 Source g_lane[5].split_crc_TRELLIS_FF_Q_5.DI
  1.92 ns logic, 5.78 ns routing

Cause and fix
-------------

The first transmit run reached 64 MHz. The symbol mux, the 8b/10b encoder
(whose disparity counts had become adders) and the gearbox shift sat in one
cycle, behind the Gray conversion of the write progress. We encoded each
symbol into a register in the cycle before its append, which is safe because
appends are at least two cycles apart, replaced the counts by fixed tables,
and registered the binary write progress. The seed reads were then too slow
for frames of slot phase 0 and 1, so the record buffer was rebuilt as LUT RAM
holding one seed position of all eight lanes per word, four slots deep, with
the record written the cycle after ``tx_record_valid``. Finally the encoder
was split at the running disparity, every symbol source got its own encoded
register, and only a multiplexer is left in front of the symbol register.

The first receive run put the deskew buffers in LUTs (15 806 cells), because
the read registers were declared outside the RAM's generate block and Yosys
found no output register. With the read register inside the block the six
buffers map to DP16KD. The decoder then limited the lane to 91 MHz. It then
ran in two register stages (table lookup, then the re-encode check) with
parallel 6b and 4b tables, and the comma detector, the window phases, the
symbol select and the slot window flags are registered a cycle ahead. The
extra decode stage would have cost a link cycle of read margin, so the Gray
write progress is now kept in step with the binary count instead of being
converted after it. Later the reader was changed to take the hit word
straight from the RAM output register, which raised the read margin of the
latest lane in the loopback from 2 to 8 bits.

The steps below were run with nextpnr's default seed, the table above with
seed 1.

==============================================  ===========  ===========
Step                                            link_tx      link_rx_bank
==============================================  ===========  ===========
first run                                       63.8 MHz     not run
symbol encoded a cycle ahead, table encoder     83.7 MHz
LUT RAM record buffer, registered symbol kinds  102.0 MHz
encoder split at the running disparity          122.5 MHz
deskew read register mapped to EBR                           91.3 MHz
two-stage decode, Gray progress in step                      124.3 MHz
parallel decode tables, registered comma                     113.0 MHz
registered window phases and select                          132.8 MHz
encoded register per symbol source              132.5 MHz
registered slot window flags                                 132.7 MHz
==============================================  ===========  ===========

The 113 MHz step is not a regression of the decoder: with the lookup made
parallel, the adders that computed the window phases became the worst path,
and registering them gave the next figure.

Sync, slot cut and record timing
--------------------------------

The top-level testbench showed three faults at the first sync, whose slot
marker comes in the middle of a slot of the free-running slot timing. The
transmitter kept sending the frame that had started on the old grid, so the
next frame waited for it and the following ones slid back into place by two
symbols per frame (events 60 to 64 were 90 down to 10 bits late). A frame
that is due now cuts off the frame in progress. The receivers lost the cut
slot's status and positions, so the deskew progress of every lane stopped
until its slot tag came round again (all lanes flagged for about 15 events).
A lane now drops the cut slot's frame or skip at such a marker (one that comes
before the slot's last link cycle), and the bank steps the lane's position
and status progress through the rest of the cut slot, one step per link cycle,
writing a missing status. By our count the next slot's first hit reaches
the bank about 12 link cycles after the marker at the earliest, and the
step-through takes at most 10, so the order holds with two cycles to spare.

The record writer now writes the header and the first seed group in the
cycle of ``tx_record_valid`` and moves its Gray progress in the same edge as
the write, which lets the record come two core cycles later. The loopback
passes with the record in core cycle 154 and fails at 155 (152 and 153
before). The frame countdown compare went into a register (``frame_next``),
because cutting a frame put it into the seed symbol path.

======================================  ===========  ============
Change (seed 1)                         link_tx      link_rx_bank
======================================  ===========  ============
before                                  131.5 MHz    134.6 MHz
frame cut with a combinational due bit  112.7 MHz
status read register, fill by compare                126.2 MHz
due bit registered, fill by equality    114.6 MHz    123.5 MHz
same netlist, seed 2                    125.1 MHz
record check off the header bytes       129.9 MHz
same netlist, seed 2                    140.3 MHz
======================================  ===========  ============

The previous transmitter placed again with seed 1 still gives 131.5 MHz.
Its worst path, from the header LUT RAM through the record check to the
reset of the header byte register, took 8.73 ns after the writer change.
The header bytes of the record and of a flushed frame are now both
registered and ``record_present`` picks one in the symbol multiplexer, so
the check ends at ``record_present`` alone.

Receive bank at 160 MHz
-----------------------

At ``dd6c2e0`` the receive bank reached 123.5 MHz. Its worst path was the
delay scan's run compare, but the lane placed alone showed what lay behind it.
Yosys turns every ``case`` table of the code package into a ROM, and
``memory_dff`` then merges a plain register at the ROM address into the ROM
(``merged address FF to cell`` in the synthesis log, 48 times in the bank).
That moves the register behind the table, so the 6b lookup of every lane sat
in the symbol select cycle, behind the window multiplexer, and the decoder's
two register stages were in fact one full stage and one empty one. In the
lane alone this was the worst path, six LUT levels and 6.49 ns.

We made four changes to the lane. The decode registers ``code_register`` and
``front`` carry an initial value, which Yosys does not move into a ROM
(``address FF has fully-defined init value``), so each table stays in its
stage. The first stage is one generated table on the 6b block that gives the
5b value, a class of the 6b block and the K flags, and the second checks the
4b block against the set of its class. The generator
(``tests/link/gen_code_classes.py``) derives the table from the encoder of
the code testbench, and ``make link-code`` compares it with the package and
checks the two-stage decode against the one-step decode on all 1024 codes.
The frame parser now writes its hit and status outputs from one block, with
"the next symbol ends a hit" and "the next symbol is the CRC" kept as
registers, and the frame symbol count went away because the last byte of hit
7 ends the body. The scan's end counts test only the set bits of the timer,
and the run compare is registered, because both are used only at the end of a
step.

The bank's own logic then limited the clock, mostly through ``fill_end``,
the tag of a cut slot, which one register fed to the fill logic of all twelve
lanes over about 2 ns of routing. Its slot-cut compare was a carry chain in
front of that logic, and its status store was one array for the twelve lanes,
which Yosys built from 576 flip-flops with write decoders behind
``fill_end``. We registered the compare as ``slot_short``, as in the lane,
kept ``write_next`` (always the write position plus one) so that the adder is
off the step condition, and wrote the store at ``status_position``, which
equals the tag it replaced by the write condition. Each lane then got its own
store, which maps to one DPR16X4 LUT RAM, and its own copy of ``fill_end``.
A lane fills only while the buffer runs, so its copy is written at every cut
that can matter, and the extra ``filling`` term in its enable only keeps Yosys
from merging the twelve copies into one. Finally the store write is
registered. It now lands in the same edge as the ``status_gray`` step that
shows the entry to the core side, as the deskew RAM write does with
``write_gray``, and the core side reads an entry only after the two-stage
synchroniser shows that step, at least one core cycle later.

The loopback gave exactly the same figures after every commit as before them
(``loop.log`` differs only in run time and line numbers), and ``make tb-ci``
passed at ``778b83e`` and at ``17a7193``. All figures are
seed 1 with the options and the clock file of ``make link-ooc``:

========================================================  =========  ============  ======  =======
Receive bank, commit                                      sclk       TRELLIS_COMB  FF      LUT RAM
========================================================  =========  ============  ======  =======
before, ``dd6c2e0``                                       123.5 MHz  10204         5274    0
lane decode stages and frame outputs, ``aac43d0``         127.3 MHz  9270          5262    0
slot_short, write_next, store address, ``3eea191``        125.3 MHz  9275          5275    0
a status store per lane in LUT RAM, ``778b83e``           147.5 MHz  8423          4699    12
fill_end per lane, registered store write, ``17a7193``    161.0 MHz  8375          4827    12
========================================================  =========  ============  ======  =======

The worst paths of these runs, in order, were the delay scan (8.10 ns), the
status store enables behind ``fill_end`` (7.86 and 7.98 ns), the store's
write data behind ``fill_end`` (6.78 ns), and last a lane's frame symbol
through its ``status_write`` (6.21 ns). The 125.3 MHz at ``3eea191`` shows the
spread between netlists, because the worst path there is the same as in the
commit before it.

``make link-lane-ooc`` synthesizes and places the lane alone against 160 MHz
and fails while it misses:

==========================  ====  =====  ===  ==========
Lane alone                  LUT4  CCU2C  FF   clk
==========================  ====  =====  ===  ==========
lane of ``dd6c2e0``         486   42     298  150.0 MHz
lane of ``17a7193``         423   39     297  199.3 MHz
==========================  ====  =====  ===  ==========

In LUT4 eq (a CCU2C counts as two) the lane fell from 570 to 501.

The margin at 160 MHz is small. The same netlist placed with seeds 2 and 3
(the ``make link-ooc`` command with ``--seed`` changed) gives 153.4 and
152.9 MHz. Their worst paths run from ``running`` through a lane's hit accept
to ``accept_position`` (6.52 ns, 1.50 ns of it the first route) and from
``moves_left`` through the delay scan to its timer (6.54 ns).

Three other changes were placed (seed 1) without being committed and were
not kept, because none gained beyond the spread:

* the bank's progress block written with explicit step signals, on the bank
  of ``3eea191`` with an earlier version of its lane (133.8 MHz against 133.1
  without them),
* the lane's skip timer compare kept as a register, on ``17a7193`` (157.5
  MHz against 161.0),
* ``running && !filling[l]`` kept as a register of each lane, on
  ``17a7193``, first for the hit accept alone (143.4 MHz) and then with
  ``running`` taken out of every lane condition (142.5 MHz). The worst path
  then started at ``core_ready_sync``, the other input of the buffer start,
  which reaches all twelve lanes as well.

So what limits the bank now is the fan-out of its shared control
registers (``running`` and the buffer start) into the step logic of
twelve lanes, each route 1.4 to 1.7 ns, ahead of four or five LUT levels.
Two changes could remove it. The buffer start could be registered once as a
pulse a cycle ahead, with ``running`` and the start kept per lane, and the
lane hand-over could be registered on the bank side, which takes the
position compare out of the step cycle at the cost of one link cycle on
every deskew write. The first reworks the bank's reset and start logic and
the second adds a link cycle to every deskew write, so neither was made
here.

Clock crossings
---------------

nextpnr does not time paths between clocks. These are all the crossings in
the two modules. The slot marker crossings rely on the fixed phase of the
clocks from one PLL and belong to the top level's routed-delay check against
their 8.33 ns window, which was not run here.

=====================================  ===============  ==================================================
Signal                                 From, to         Synchronisation
=====================================  ===============  ==================================================
``m_slot_start``, ``m_slot_event``,    machine, link    sampled on the link edge one link cycle after the
``m_slot_phase``, ``m_slot_tag``       RX and TX        launching machine edge (same PLL), edge detected
``rx_rst``, ``tx_rst``                 link, core       asserted asynchronously, released through two
                                                        flip-flops
``rst_core``                           core, link       asserted asynchronously, released through two
                                                        flip-flops
``core_ready`` (receive buffer)        core, link RX    two flip-flops, cleared by the link-side reset
``running`` (receive buffer)           link RX, core    three flip-flops, cleared by the core-side reset
``write_gray`` per lane, 7 bits        link RX, core    Gray count, two flip-flops
``status_gray`` per lane, 4 bits       link RX, core    Gray count, two flip-flops
deskew DP16KD (write sclk, read core)  link RX, core    read only behind the synchronised write progress
lane status store (DPR16X4 per lane,   link RX, core    read into ``status_buffer_read`` only behind the
written on sclk, asynchronous read)                     synchronised status progress
``link_ready`` (transmit buffer)       link TX, core    two flip-flops, cleared by the core-side reset
``core_running`` (transmit buffer)     core, link TX    three flip-flops, cleared by the link-side reset
``write_gray``, 6 bits                 core, link TX    Gray count, two flip-flops, then a register for
                                                        the binary value
seed and header LUT RAM (write core,   core, link TX    read only behind the synchronised write progress
asynchronous read on sclk)
IDDRX2F, ODDRX2F                       eclk, sclk       inside the primitive, ECLK and SCLK from one
                                                        CLKDIVF
=====================================  ===============  ==================================================

``rx_aligned`` leaves the bank on ``sclk`` and must be synchronised by its
user. ``lane_enable``, ``rx_read_start`` and the record inputs are used on the
core side only.

``scripts/check_crossings.py`` on these reports lists one crossing per
clock pair in each direction. It marks all four as unclassified, because
the out-of-context clock names (``sclk``) are not in its rules. The receive
bank's core-side endpoint is now ``status_buffer_read``, where it was
``rx_status`` before.

Not checked
-----------

* The transmitter misses the 160 MHz link target.
* The I/O primitives and the IOLOGIC to fabric paths are replaced by stand-ins
  and not timed.
* The crossings above are not timed by nextpnr, and the routed-delay check of
  the slot marker window was not run with these modules.
* The receive bank meets 160 MHz with seed 1 only. Seeds 2 and 3 give 153.4
  and 152.9 MHz. Seeds 1 and 2 were run for the transmitter after its last
  change.
* The step-through of a cut slot is exercised only by the top-level
  testbench at its first sync. The loopback has no sync, and the two-cycle
  margin against the next slot's first hit is counted, not simulated.
* The receive hit outputs are combinational from the RAM output registers and
  are not timed here.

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
link_rx_bank    8432          4828    6    12        159.2 MHz        156.6 MHz
link_tx         5610          2311    0    117       184.1 MHz        147.6 MHz
==============  ============  ======  ===  ========  ===============  ===============

Both rows come from ``make link-ooc`` at commit ``55e2abd``. The transmitter
meets the 160 MHz target with seed 1 by 15 %, and the receive bank misses it
by 0.5 %, so the target fails. Both meet the core target. The receive bank
reached 161.0 MHz (8375 cells, 4827 FF) at ``17a7193``, and its reset change
in ``ada209b`` brought it to the figures above. The two receive banks together
take 16 864 of the 83 640 logic cells. The spread between seeds and small
netlist changes is about 10 %, so a gain of a few percent from one seed
decides nothing.

The receive hit outputs come straight from the deskew RAM output registers
through one valid gate. An out-of-context run does not time paths to the
module ports, so that path into the hit router is left to the top level.

At ``17a7193`` the worst receive path ran from ``fill_end``, the end tag of a
cut slot, through the fill compare of one lane to the write data of its status
store. The first route reaches across the bank, because ``fill_end`` feeds the
fill logic of all twelve lanes:

::

  clk-to-q  0.46  0.46 Source fill_end_TRELLIS_FF_Q_2.Q
     logic  0.21  2.94 Source g_progress[8].status_store.0.0_WRE_LUT4_Z_C_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1.F
     logic  0.21  5.89 Source g_progress[8].status_store.0.0_WRE_LUT4_Z_C_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1.F
     setup  0.00  6.78 Source g_progress[8].status_store.0.0$DPRAM_COMB0.WD
  1.50 ns logic, 5.28 ns routing

At ``55e2abd`` it lies inside one lane, from ``sym_valid`` through the frame
step and the skip logic to ``hit_write``, five LUT levels and 6.28 ns (4.78 ns
of it routing).

The worst transmit path now runs through the frame schedule, from an entry's
pending bit through the choice among the four entries and the marker's own
entry to ``schedule_phase``, six LUT levels:

::

  clk-to-q  0.46  0.46 Source entry_pending_TRELLIS_FF_Q.Q
     logic  0.21  1.27 Source entry_tag[0]_LUT4_C_D_LUT4_Z.F
     logic  0.21  5.31 Source schedule_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_D_1_Z_LUT4_D_Z_LUT4_Z.F
     setup  0.00  5.43 Source schedule_phase_TRELLIS_FF_Q_2.DI
  1.71 ns logic, 3.72 ns routing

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

Transmitter at 160 MHz
----------------------

At ``cb936f8`` the transmitter reached 128.9 MHz with seed 1. Its worst path
ran from a lane's ``encoded_byte`` through ``crc8_byte`` and the encoder
tables into ``split_crc``, seven LUT levels and 7.76 ns, 5.63 ns of it
routing. As many levels lay in front of ``split_seed``, where the next seed
byte was chosen between the group and the shift register and then encoded,
and in the frame schedule, where four 9-bit due compares chose the tag and
phase of the next frame.

All of this was worked out in the cycle of an append from registers that had
settled before it. Appends are two or three link cycles apart, and the
registers they read change only at an append, so the cycle before an append
sees the values of the append itself. We moved each of these steps into that
cycle:

* ``crc_ahead`` holds the CRC over ``lane_crc`` and the byte waiting in
  ``current_seed``, inverted for a late group, and the append only encodes it
  into ``split_crc``. The byte must come from ``current_seed`` and not from
  ``encoded_byte``. ``encoded_byte`` is loaded in the cycle after an append,
  so when the next append follows two cycles later it still holds the
  previous symbol's byte in the cycle before. A loopback built with
  ``encoded_byte`` there fails the CRC check below at 12.3 us.
* ``split_after_seed`` and ``split_after_start`` hold the encoded byte that
  follows a plain seed symbol and a group start, and the append picks one.
* ``split_header`` is encoded from ``record_byte``, a cycle behind it, which
  takes the header LUT RAM and the 2 ns route of ``frame_tag`` off the
  encoder. A header word is written in the same core edge as its progress
  step, and ``record_present`` sees that step only after the two synchroniser
  stages and ``write_link``, so the word has been in the memory for at least
  three link cycles when ``record_present`` picks it.
* The schedule compares each due time a cycle early into ``entry_match``. An
  entry therefore holds its due time minus one, and a new entry clears its
  match.
* ``append`` is a register set from the gearbox's next state, and the CRC and
  ``current_seed`` take the symbol kind alone as their enable. ``in_frame``
  and ``frame_next`` had reached the 384 enables of ``current_seed`` through
  three LUT levels and a 2.2 ns route. Outside a frame these registers may
  hold anything, because a header restarts the CRC and every group start
  reloads ``current_seed`` before its bytes are used.
* ``encoded_byte`` now carries only the byte for the CRC, so its multiplexer
  lost the idle and CRC inputs.

Yosys turns the encoder's tables into ROMs, and in the first placement it had
merged ``crc_ahead``, whose only load is the encoder, into each lane's ROM as
its address register (``merged address FF to cell``, eight times). That put
the CRC and the table back into one cycle. ``crc_ahead`` now has an initial
value, which Yosys does not move (``address FF has fully-defined init
value``). The other table registers are output registers, which
``memory_map`` puts back behind the table (``Extracted data FF``).

The steps were placed with seed 1 and the options and clock file of ``make
link-ooc``. Only the first and the last row are commits:

======================================================  =========  ================================================
Transmitter                                             sclk       worst path
======================================================  =========  ================================================
before, ``cb936f8``                                     128.9 MHz  ``encoded_byte`` to ``split_crc``, 7.76 ns
CRC and next seed bytes a cycle ahead, due compare      158.1 MHz  ``in_frame`` to the ``current_seed`` enables,
registered                                                         6.32 ns
``crc_ahead`` with an initial value, ``append``         155.2 MHz  ``frame_tag`` through the header LUT RAM to
registered                                                         ``split_header``, 6.44 ns
header encoded from ``record_byte``                     161.4 MHz  ``frame_next`` to the ``current_seed`` enables,
                                                                   6.20 ns
enables from the symbol kind, ``55e2abd``               184.1 MHz  ``entry_pending`` to ``schedule_phase``, 5.43 ns
======================================================  =========  ================================================

The 155.2 MHz step does not undo the one before it. With ``crc_ahead`` kept
in its stage and the enable registered, the header path became the worst one.

The same netlists placed with seeds 2 and 3 (the ``make link-ooc`` command
with ``--seed`` changed) give the figures below. The rows of ``cb936f8`` come
from that commit's ``link_tx.sv`` synthesized with the ``make link-ooc``
command:

==============  ===========  =========  =========  =========  ============  ======
Transmitter     clock        seed 1     seed 2     seed 3     TRELLIS_COMB  FF
==============  ===========  =========  =========  =========  ============  ======
``cb936f8``     sclk         128.9 MHz  123.2 MHz  126.1 MHz  5342          1971
                clk_core     113.7 MHz  107.0 MHz  109.2 MHz
``55e2abd``     sclk         184.1 MHz  180.9 MHz  174.8 MHz  5610          2311
                clk_core     147.6 MHz  127.3 MHz  126.6 MHz
==============  ===========  =========  =========  =========  ============  ======

With seed 2 the worst path runs from ``group_data`` through the encoder into
``split_group`` (5.53 ns) and with seed 3 from ``encoded_split`` through the
running disparity and the gearbox shift into ``lane_bits`` (5.72 ns), five
LUT levels each. The extra 340 flip-flops are the two encoded bytes and
``crc_ahead`` of each lane.

The pins carry the same bits as before. The loopback log of ``make
link-test`` at ``55e2abd`` equals that of ``cb936f8`` except for run time,
and ``make TB_JOBS=3 tb-ci`` passed all 22 cases at ``55e2abd`` (15 of
variant A and 7 of B, every output bit and the latency checked). The
transmitter checks its timing assumptions in both simulations, and a failed
check stops the run:

==================  ==========================================================
Check               Compares
==================  ==========================================================
schedule            every pending entry comes due exactly 216 link cycles
                    after its marker
header byte         in every cycle in which the header is next and
                    ``record_present`` is set, ``split_header`` with the
                    encoded ``record_byte``
seed bytes          at every seed append, ``split_after_seed`` or, in a frame
                    with its record, ``split_after_start`` with the encoding
                    of the append's own byte
CRC                 at the append of symbol 25, ``crc_ahead`` with the CRC
                    over ``lane_crc`` and ``encoded_byte``, inverted for a
                    late group, which is what the append computed before
==================  ==========================================================

Each check was seen to fail once. Four altered copies of ``link_tx.sv``,
none committed, were built into the loopback with the command of ``make
link-loop``:

======================================================  =====================================================  =========
Alteration                                              First failure                                          At
======================================================  =====================================================  =========
``crc_ahead`` over ``encoded_byte``                     lane 0 CRC not settled before symbol 25                12.342 us
entry due time at 216 instead of 215                    schedule entry 0 due at the wrong time                 8.075 us
``split_header`` three more cycles behind               lane 4 header byte not settled                         8.233 us
``split_after_seed`` through one more register          lane 4 seed byte after symbol 4 not settled            8.300 us
======================================================  =====================================================  =========

Receive bank, per-lane copies, not kept
---------------------------------------

At ``b65f95a`` the receive bank gives 159.2, 154.4 and 149.1 MHz with seeds
1, 2 and 3. The reset change of ``ada209b`` touched only core-clock logic,
so the drop from 161.0 MHz is a different placement, not a longer path. The
worst paths were inside one lane (``sym_valid`` to ``hit_write``, seed 1)
and from the shared ``running`` through the hit accept to ``pending``'s
reset (six LUT levels, seeds 2 and 3).

A third attempt gave every lane its own copy of the buffer start and of
``running``, with the start registered a cycle ahead, registered the
hand-over compare of a hit with the accept position, and kept two lane
flags in registers. A ``keep`` attribute on the wire did not stop yosys from
merging the copies, while ``(* keep *)`` on the ``always_ff`` block did. It
passed ``make link-test``, and placed with the same commands:

==================================  ============  =====  =========  =========  =========
Receive bank                        TRELLIS_COMB  FF     Seed 1     Seed 2     Seed 3
==================================  ============  =====  =========  =========  =========
kept, ``b65f95a``                   8432          4828   159.2 MHz  154.4 MHz  149.1 MHz
per-lane start and running          8504          4879   150.9 MHz  155.2 MHz  155.8 MHz
==================================  ============  =====  =========  =========  =========

The worst seed improved and seed 1 got worse. The limit moved to one lane's
copy of ``running``, placed about 2 ns of routing away, through the status
compare into the enables of the status and accept positions. The change was
not kept, since it gave no clear gain and its top-level cases and the
failure runs of its new checks had not been run. With the decode and
status-store changes above (161.0 MHz on seed 1 only), this is the second
attempt at the target, and neither meets 160 MHz on every seed.
Still limiting are the status compare, the fill-step compare
``accept_position[6:3] != fill_end`` and the shared ``marker`` into all
twelve lanes.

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

* The I/O primitives and the IOLOGIC to fabric paths are replaced by stand-ins
  and not timed.
* The crossings above are not timed by nextpnr, and the routed-delay check of
  the slot marker window was not run with these modules.
* The receive bank misses 160 MHz by 0.5 % with seed 1 since ``ada209b``, so
  ``make link-ooc`` fails. Seeds 2 and 3 were placed only with the bank of
  ``17a7193`` (153.4 and 152.9 MHz).
* The transmitter's checks cover the frames that the two testbenches produce.
  A seed group that the core writes in the cycle before its group start,
  which the schedule rules out, would be sent with the byte after the start
  one cycle older than before (as the start byte already was). The seed byte
  check would report it in a frame with its record.
* The step-through of a cut slot is exercised only by the top-level
  testbench at its first sync. The loopback has no sync, and the two-cycle
  margin against the next slot's first hit is counted, not simulated.
* The receive hit outputs are combinational from the RAM output registers and
  are not timed here.

Transmitter area
----------------

The transmitter took 5,484 LUT4 sites at ``55e2abd`` (4,602 LUT4, 90 CCU2C
and 117 DPR16X4, counting a CCU2C as two sites and a DPR16X4 as six), against
a budget of 3,000. Most of it went into four places. Every lane had five
8b/10b encoders of about 40 LUT4 each (header, group start, byte after the
start, byte after a seed symbol and CRC), a 48-bit seed shift register with
its load multiplexer, and a 48-bit share of the 384-bit group register. The
seed buffer took 96 of the DPR16X4 (576 sites). On the core side every bit of
the 384-bit write word chose one of four seeds and was masked by the seed
count, about three LUT4 per bit, and the 32 count compares had become carry
chains (64 CCU2C).

The transmitter now keeps the seeds in 24 DP16KD, three per lane. RAM r of
lane i holds seed bytes 2r and 2r+1 of that lane, written as a 36-bit word of
two groups and read as one byte. The core writes a record's groups 0 and 1
at its position 0 and groups 2 and 3 at position 1, so each RAM input picks
one of two seeds with one LUT4, while the write progress still moves one
group per core cycle, as before. The seed count is no longer applied on the
write. The link side takes it from the header at the start of frame, and
each lane keeps a flag per seed that zeroes the seed's symbols and their CRC
input. Each lane fetches one byte per symbol, three appends ahead of the
append that sends it. The RAM takes the address at an append and holds its
output, and a fabric register behind it takes the RAM's 5.05 ns
clock-to-output off the encoder. The byte then passes through ``data_in`` and
one encoder into ``split_data``, which also encodes the CRC after symbol 25.
The header keeps its own encoder, so a lane has two. The gearbox shifts by
the two low bits of the remainder, which is below 4 in every cycle with an
append.

The schedule moves ``frame_tag`` to the next frame while the last symbols of
the previous frame are still being sent. The old design held a whole group in
``current_seed`` from its start, so it never read the buffer then. The fetch
therefore reads with ``send_tag``, the tag taken at the start of frame, and
with ``frame_tag`` only for the two bytes it fetches before the next header.
The first version read with ``frame_tag`` throughout and failed the new seed
byte check in the loopback (lane 4, symbol 23).

A first step kept the write word of 384 bits in twelve DP16KD (bytes 0 to 3
of a lane in its own RAM, bytes 4 and 5 of two lanes in a shared one). It
reached 3,004 sites, and its write path, from ``write_position`` through the
count compare and the four-way pick into the RAM data, missed the core target
with 104.0 MHz. Writing two groups at a time took the compare and one LUT
level off that path, and with the count moved to the link side it took 320
sites out of the design, for twelve more DP16KD.

All figures are from the ``make link-ooc`` commands for the transmitter
(``make build/link/ooc/link_tx_pnr.log``), seeds 2 and 3 with ``--seed``
changed on the same netlist. The ``55e2abd`` rows are those of the table above,
and ``link_tx.sv`` has not changed between that commit and ``aefea8a``.
LUT4 sites are nextpnr's "Total LUT4s".

=================================  ============  ====  ========  ======  ==========  ===============================  ===============================
Transmitter, commit                TRELLIS_COMB  FF    LUT RAM   DP16KD  LUT4 sites  sclk (seeds 1, 2, 3), MHz        clk_core (seeds 1, 2, 3), MHz
=================================  ============  ====  ========  ======  ==========  ===============================  ===============================
before, ``55e2abd``                5610          2311  117       0       5484        184.1, 180.9, 174.8              147.6, 127.3, 126.6
twelve block RAMs, ``417c5c7``     3034          1314  21        12      3004        161.8, not run, not run          104.0, not run, not run
24 block RAMs, ``13237b3``         2718          1454  21        24      2684        163.4, 163.6, 163.3              135.9, 153.6, 130.2
=================================  ============  ====  ========  ======  ==========  ===============================  ===============================

The 21 DPR16X4 left are the header memory (17) and the event numbers (4).
The transmitter now needs 2,684 sites, 49 % of what it took before, and meets
both targets with all three seeds. Its sclk margin is small. With seed 1 the
worst path is the fixed clock-to-output of a RAM and its route into the
fabric register:

::

  clk-to-q  5.05  5.05 Source g_seed[3].g_ram[0].memory.0.0.DOB4
     setup  0.00  6.12 Source ram_byte[0]_TRELLIS_FF_Q_42.M
  5.05 ns logic, 1.07 ns routing

With seeds 2 and 3 it runs from ``kind_last_seed``, which picks the CRC or
the seed byte for all 64 encoder inputs, through the encoder into
``split_data`` (6.11 and 6.12 ns). The RAM alone limits sclk to about 175 MHz
whatever the placement. The core side's worst path is the write address,
routed from ``write_position`` to all 24 RAMs (7.36 ns with seed 1, 5.84 ns
of it routing). The flip-flops fell by 857, because the group register and
the shift registers are gone. The device has 208 DP16KD, and variant A used
83 in the whole-design synthesis at ``deab943``.

The seed RAMs are written on ``clk_core`` and read on ``sclk``. As with the
LUT RAM before, a group is used only behind the synchronised write progress,
and groups 1 to 3 are now in the RAM one or two core cycles before the
progress announces them. A fetch that reads a group before it is written can
happen only for a group that is late, which the schedule rules out and which
goes out under an inverted CRC. There the bytes sent may differ from those of
``55e2abd``, which read a group three link cycles before the append of its
first byte and its other bytes one cycle before that append.

Checks
~~~~~~

``make link-test`` passes at ``13237b3``, and the loopback log equals that of
``aefea8a`` except for the run time (481 frames with their record, 14 flushed
as expected, 18 in reset windows). The transmitter's own checks now compare
every seed byte sent with its record with the byte in its RAM, the seed flags
with the header's count, the count taken at the start of frame with the one
in the header, and the CRC symbol with a CRC formed from the bytes at their
appends.

``make link-tx-equiv`` (in ``link-test`` from ``1d44939``) runs the
transmitter and the one of ``55e2abd`` side by side and compares the pins in
every link cycle. Three runs gave no difference:

==================================================  ======  =====  ===============  ===========  =======  ================
Run                                                 Slots   Syncs  Transmit resets  Core resets  Records  Differing cycles
==================================================  ======  =====  ===============  ===========  =======  ================
default                                             3000    20     13               155          2856     0
``+verilator+seed+7 +sync_chance=300 +slots=5000``  5000    377    26               253          4734     0
``+verilator+seed+11 +slots=10000``                 10000   47     46               499          9589     0
==================================================  ======  =====  ===============  ===========  =======  ================

In the default run each implementation reports that a frame of tag 2 sends
seed groups 0 to 3 that were not written for it. The stimulus leaves the
schedule there, and the pins agree. With the CRC inversion of the new design
turned round, which was not committed, the bench reports 210,242 differing
link cycles and fails.

The loopback passes with the record in core cycle 154 and fails at 155 with
the same 40 failures as ``aefea8a``. The top-level cases ``top_A_nominal``,
``top_A_reset_tx``, ``top_A_reset_core`` and ``top_A_reset_machine`` (``make
TB_JOBS=3 tb-case-<case>``) pass at ``417c5c7`` and at ``13237b3``, and at
both commits each case's ``observed.txt`` (every output frame with its start
bit and 27 codes) is byte for byte that of ``aefea8a``. The other eleven cases
of variant A and the nine of variant B (``make TB_JOBS=2 tb-B``) pass at
``13237b3`` as well, so all 24 cases of ``tb-ci`` pass. They were run case by
case with these targets, not as ``tb-ci``.

Not run
~~~~~~~

* ``make link-ooc`` as a whole was not run, because the receive bank did not
  change. The transmitter of ``aefea8a`` placed again with seed 1 gives the
  figures of ``55e2abd`` (5,610 TRELLIS_COMB, 2,311 FF, 184.1 and 147.6 MHz).
  Its seeds 2 and 3 were not placed again, and the twelve-RAM step was placed
  with seed 1 only.
* The seed RAMs were not simulated as DP16KD cells, and no netlist simulation
  was run. Their read reset (a RAM that does not hold the fetched byte clears
  its output) was checked only in the timing report of the placed netlist,
  where it drives RSTB and the RAM output goes straight into the fabric
  register, and by the loopback on the RTL.
* Whole-design synthesis was not run with the new transmitter.

Receive bank area
-----------------

The whole image of variant A is 4.4 times the device, and the budget of a
receive bank is 4,600 LUT4 sites, 300 per lane and 1,000 for the deskew
buffers and the read side. Before this change one bank took 8,432 logic
cells. We split its synthesized netlist by the registers that each LUT feeds
(a LUT that feeds several registers counted in equal parts). A lane alone had
501 LUT4 eq and 297 flip-flops. In the twelve lanes the largest items were the
delay scan (``moves_left``, ``timer``, ``state`` and the run registers, about
1,600 LUT4 eq), the decode tables behind ``front`` and the symbol registers
(about 1,430), the comma and symbol select (about 830), the slot window
(``slot_cycle`` and its flags, about 440, the same in every lane) and the CRC
(306). The bank's own share was about 1,600, mostly the write progress
(``accept_position``, ``write_next``, ``write_gray``, 562), the written test of
the reader (204) and the deskew write multiplexers (203).

What changed
~~~~~~~~~~~~

* Decode. Each two lanes share one DP16KD as a ROM of 1024 words by 18 bits:
  the invalid flag, the code error flag, the byte and the byte's CRC-8 step.
  ``code_register`` is the ROM address and the ROM's read register takes the
  place of ``front``, so a symbol takes as many link cycles as before. The ROM
  output goes straight into the symbol registers, because the block RAM's
  clock to output is 5.05 ns (with one LUT behind it, it was the worst path of
  ``d8efa6c``). The start of frame is compared on ``code_register`` as before.
  The CRC is linear, so a lane adds the ROM's step of the byte to the step of
  its own register.
* Slot window. The slot cycle, window flags, tag and event bits are kept once
  in the bank.
* Delay scan. The lanes reset together, so they scan together under one
  sequencer. Each lane measures its own step (comma hunt, five cycles for the
  decoder, 40 symbols), and the step ends when every scanning lane is done.
  The runs of clean steps of all lanes sit in one LUT RAM (12 words of 22
  bits), updated by a pass over the lanes, one per cycle, while the delays
  move to the next step. In the set phase a pass before each step of four
  taps stops the lanes that have reached the middle of their best run. A
  lane's comma hunt gives up after 128 link cycles instead of 512, so that a
  dead lane does not slow the others: with correct frames a comma comes every
  72 or 73 cycles.
* Phases. The lock and candidate phases of a lane are rings of ten flags, one
  per bit offset, that rotate by four bits every cycle. A comma loads a ring
  from its window, two phases are compared by one AND, and the ring gives the
  symbol window directly. The bit phase, the four window phases and their
  compares are gone.
* Smaller items. The scan tally is a 6-bit LFSR. The bank writes a pending hit
  straight from the lane's output registers, which removes 32 flip-flops per
  lane, and ``write_next`` is replaced by an adder in front of ``write_gray``.
  The symbol select is a two-stage shifter on a registered window number.

Yosys fills a memory wrongly when an initial block calls ``decode()``: every
case function whose items carry several labels returns zero there, and the
table came out with a zero 5b value (4,944 of the 6,144 words wrong). The same
functions synthesize correctly as logic. The table is therefore built as a
constant (``SYMBOL_WORDS``, evaluated by slang) and only copied in the initial
block. ``make link-rom``, now part of ``make link-test``, reads the bank with
Yosys and compares the six ROMs with the code table. It reported the wrong
table before the fix and passes on every commit after it.

Results
~~~~~~~

All rows come from ``make link-ooc`` (seed 1), and the seeds 2 and 3 from the
same command with ``--seed`` changed, on the netlist of the same commit:

===============================  ============  =====  ===  ========  =====================  =======================
Receive bank                     TRELLIS_COMB  FF     EBR  LUT RAM   sclk, seeds 1, 2, 3    clk_core, seeds 1, 2, 3
===============================  ============  =====  ===  ========  =====================  =======================
before, ``aefea8a``              8432          4828   6    12        136.3, 154.4, 149.1    160.2, 165.5, 163.0
decode ROM, shared window and    5506          3826   12   12        149.0, 160.9, 157.2    158.6, 161.8, 157.8
scan, ``c598447``
scan runs in LUT RAM,            4932          3518   12   18        137.3                  144.6
``08be5ea``
CRC step in the ROM, LFSR,       4594          3535   12   18        152.6                  156.5
phase rings, ``d8efa6c``
ROM output into registers,       4689          3547   12   18        153.2, 153.4, 155.5    147.3, 148.9, 143.7
``f32481b``
===============================  ============  =====  ===  ========  =====================  =======================

The sums of one bank in synthesis went from 6,372 LUT4 and 625 CCU2C (7,622
LUT4 eq) to 4,171 LUT4 and 132 CCU2C (4,435 LUT4 eq). The lane alone, from
``make link-lane-ooc``, no longer holds the decode table, the slot window or
the scan sequencer:

==========================  ====  =====  ===  ==========
Lane alone                  LUT4  CCU2C  FF   clk
==========================  ====  =====  ===  ==========
lane of ``aefea8a``         423   39     297  199.3 MHz
lane of ``f32481b``         234   0      214  216.3 MHz
==========================  ====  =====  ===  ==========

The bank of ``f32481b`` is 89 cells above its budget of 4,600 (``d8efa6c`` was
6 below), and the lane alone is at 234 LUT4 against 300. The change of
``f32481b`` added about 95 LUT4 for a start-of-frame compare of about 45, so
part of the difference is the spread between netlists. The largest items
left are the lock ring (322 LUT4 eq in the twelve lanes), the symbol select
(252), the write progress (474), the deskew write multiplexers (205), the
reader's written test (204), the comma count (175), the CRC (168) and the
candidate ring (160).

Neither clock target is met with seed 1. The worst ``sclk`` path of
``f32481b`` is the bank's hit accept: from ``running`` through the compare of
a lane's hit position with ``accept_position`` to that register's enable, six
LUT levels and 6.53 ns, 4.82 ns of it routing. It was the worst path of seeds
2 and 3 before this change too. The 136.3 MHz of ``aefea8a`` comes from the
``make link-ooc`` run beside other jobs. The same netlist placed again with
the same command gave 159.2 and 156.6 MHz, the figures of the first table, so
single runs of this bank with one seed differ by up to 15 %.

Checks
~~~~~~

``make link-test`` passes at every commit above. The loopback log equals that
of ``aefea8a`` in everything the scan does not touch, and every lane settles on
the same input delay taps (40 32 24 16 56 52 44 32 24 20 60 52 44 32 28 20 60
52 48 36 28 20 60 56). Because the scan steps wait for the slowest lane, the
recovery takes longer:

====================================  =============  =============
Loopback                              ``aefea8a``    ``f32481b``
====================================  =============  =============
exact and tolerant lane checks        9383 and 2809  9165 and 3027
left bank back after its reset        66 and 65      71 and 70
(lanes 0 and 11, slots)
====================================  =============  =============

By our count a step lasts at most about 205 link cycles (a hunt of up to 73,
5 for the decoder, 100 for 40 symbols, 8 to move and 16 to settle). With every
hunt at its longest, a bank reset takes about 100 slots until the lanes are
back, against the 100 events that the specification allows. The scans in the
lanes had nearly the same worst case, because the lanes of a bank see their
commas within a few cycles of each other, but the margin is now smaller. The
loopback sees 71 slots.

The loopback has a new check: a lane must not produce its next hit while the
bank still holds the previous one pending, since the pending hit is written
from the lane's output registers. It did not fire. A copy of the lane that
steps missing positions every two link cycles instead of four, built into the
loopback with the command of ``make link-loop`` and not committed, failed it
at 7.67 us (``lane 0: hit output changed while its previous hit was
pending``).

The four top-level cases that exercise the receivers pass with the RTL of
``f32481b`` (the testbench built with ``make TB_JOBS=2
build/tb/obj_A/tb_top`` and each case run with ``make tb-case-<case>``):

=========================  ==============================================================
Case                       Result of ``tests/tb/check.py``
=========================  ==============================================================
``top_A_nominal``          40 events compared with the expected ones, 0 problems
``top_A_reset_rx``         4 compared, 102 recomputed with the observed flags, 0 problems
``top_A_misaligned_lane``  8 compared, 42 recomputed with the observed flags, 0 problems
``top_A_drift``            30 compared, 0 problems
=========================  ==============================================================

Every case ends with ``no errors`` and the latency checked on every event.
The other top-level cases and variant B were not run.

Not checked here
~~~~~~~~~~~~~~~~

* The two-stage decode of the code package (``six_decode``, ``class_fours``,
  ``decode_front``, ``decode_back``) is no longer used by the lanes, only by
  the code testbench and ``make link-code``.
* A dead lane during a bank-wide scan is not simulated. Its steps end at the
  128-cycle hunt limit, which was counted, not run.

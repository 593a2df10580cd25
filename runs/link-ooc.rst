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
link_rx_bank    10204         5274    6    0         123.5 MHz        164.8 MHz
link_tx         5138          1883    0    117       129.9 MHz        111.4 MHz
==============  ============  ======  ===  ========  ===============  ===============

Both modules meet the core target and run above their 120 MHz operating
frequency, but neither reaches the 160 MHz target, so the target fails. The
receive bank's worst path is the unchanged delay scan (8.10 ns against
7.43 ns before), so its loss is placement. Earlier runs of the same logic
gave between 131 and 139 MHz, the spread between seeds and small netlist
changes is about 10 %, and the margin at 120 MHz is not secured out of
context. The two receive banks together take 20 408 of the 83 640 logic
cells. The transmitter figures come from the same synthesis and placement
options as ``make link-ooc`` (seed 1), run by hand after the last change of
the next section, and ``make link-ooc`` was not repeated after it.

The receive hit outputs come straight from the deskew RAM output registers
through one valid gate. An out-of-context run does not time paths to the
module ports, so that path into the hit router is left to the top level.

The worst receive path is in the delay scan, from the run length through the
step result to the enable of the longest-run register:

::

  clk-to-q  0.46  0.46 Source g_lane[11].u_lane.run_length_TRELLIS_FF_Q.Q
     logic  0.21  2.45 Source g_lane[11].u_lane.step_errors_LUT4_C_1_Z_LUT4_Z_C_CCU2C_COUT_..._CCU2_COMB0.F
     logic  0.21  6.22 Source g_lane[11].u_lane.step_errors_LUT4_C_1_Z_LUT4_Z.F
     setup  0.00  7.43 Source g_lane[11].u_lane.best_length_TRELLIS_FF_Q_5.CE

In other runs it was the frame parser, from the frame symbol count through
the hit error flag to the hit write (7.54 ns). The worst transmit path runs
from the LUT RAM that holds the record headers, through the record check, to
the header byte register:

::

  clk-to-q  0.46  0.46 Source frame_tag_TRELLIS_FF_Q_1.Q
     logic  0.21  2.41 Source header_memory.0.16$DPRAM_COMB0.F
     logic  0.21  6.22 Source record_present_TRELLIS_FF_Q_DI_LUT4_D.F
     setup  0.36  7.61 Source header_byte[0]_TRELLIS_FF_Q_24.LSR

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
buffers map to DP16KD. The decoder then limited the lane to 91 MHz. It now
runs in two register stages (table lookup, then the re-encode check) with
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
lane status store (flip-flops)         link RX, core    read into ``status_buffer_read`` only behind the
                                                        synchronised status progress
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

* The 160 MHz link target is missed by both modules.
* The I/O primitives and the IOLOGIC to fabric paths are replaced by stand-ins
  and not timed.
* The crossings above are not timed by nextpnr, and the routed-delay check of
  the slot marker window was not run with these modules.
* Only seed 1 was run for the receive bank, and seeds 1 and 2 for the
  transmitter after the changes above.
* The step-through of a cut slot is exercised only by the top-level
  testbench at its first sync. The loopback has no sync, and the two-cycle
  margin against the next slot's first hit is counted, not simulated.
* The receive hit outputs are combinational from the RAM output registers and
  are not timed here.

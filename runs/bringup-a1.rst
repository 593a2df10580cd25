Bring-up image A1 on the whole device
=====================================

The whole image of variant A does not fit the device, so no clock had been
seen on the whole device. The bring-up image A1 is variant A with engine 0
alone (``ENGINES_BUILT = 1`` on ``seeder_top``). Engines 1 to 3 report with
engine 0 and without seeds, so the merge starts at its normal cycle, and the
rest of the shell is the one of the real image: both receive banks, the eight
transmitters, the router, the merger, the transmit record, the register port
with its blocks, the SRAM controller and spy copier, and every I/O cell,
PLL and edge clock on the pins of the pin plan. Synthesis removes what the
absent engines would have used: the router's queues and writes for engines 1
to 3, and the merger's logic for their constant results. The image is a
stepping stone for the flow and the shell. It is not the full-size run, and
its figures for the router and the merger are not those of the real image.

Run
---

``make pnr-A1 PNR_OPTIONS=--timing-allow-fail`` on the tree of ``9cdcf36``
(yosys 0.69 ``read_slang`` and ``synth_ecp5 -nowidelut``, 22 minutes;
nextpnr-ecp5 ``--85k --package CABGA554 --speed 7`` with both constraint
files, ``--placer static``, seed 1, 21 minutes of which the router took 620
seconds). This first run allows failing timing to get its figures, as a
release run never does. Then ``make crossings-A1`` on its report. The
placement picture beside this record (``bringup-a1-placed.png``, from ``make
build/flow/A1/seed<N>/placed.png``) shades each tile by its share of used
sites. It is of the latest run, and in this first run the static placer
spread the 62% over the whole die.

Utilisation after packing:

=================  ===============  ======
Resource           Used / device    Share
=================  ===============  ======
LUT4 sites         51,986 / 83,640  62%
of them RAM LUTs   3,132 / 10,455   29%
Flip-flops         26,861 / 83,640  32%
DP16KD             82 / 208         39%
MULT18X18D         0 / 156          0%
TRELLIS_IO         113 / 365        30%
IOLOGIC            33 / 224         14%
EHXPLLL            2 / 4            50%
ECLKSYNCB          2 / 10           20%
CLKDIVF            2 / 4            50%
DCCA               6 / 56           10%
=================  ===============  ======

Clocks after routing (the placer's estimate in brackets):

===========  =========  ===================  ======
Clock        Required   Achieved             Result
===========  =========  ===================  ======
clk_core     80 MHz     39.95 MHz (36.28)    fails
clk_rx_left  120 MHz    81.65 MHz (80.06)    fails
clk_right    120 MHz    82.58 MHz (70.78)    fails
clk_sram     100 MHz    134.30 MHz (123.56)  meets
clk_control  50 MHz     78.55 MHz (82.13)    meets
clk_machine  40 MHz     119.90 MHz (98.15)   meets
===========  =========  ===================  ======

Hold was not reported by this run and stays unchecked.

Worst paths
-----------

Core clock, 25.03 ns. The path starts at a slot's ``age`` register in the
sequencer, whose compare decides ``merge_start`` once all engines have
reported, and goes on through ``merging`` into the merger's load of its walk
state (``third_valid``, the current and next bucket flags) and ends at
``next_one``. About two thirds of it is routing, 5.1 ns of it on the one net
from ``merge_start`` to ``merging``'s logic. This is the load path that placed
the merger with its four stores at 54.19 MHz (run record "Seed store and
merger of the coincidence engine"), with the sequencer's decision in front of
it and the spread of a whole device added.

::

    clk-to-q  0.46   0.46  core.sequencer.age[3]
       logic         5.43  core.merge_start
       logic        10.52  core.merging (5.1 ns of routing before it)
       logic        15.26  core.merger.current_flags_next (carry chain)
       logic        24.91  core.merger.next_flags_next
       setup        25.03  core.merger.next_one

Link clocks, 12.25 ns (left) and 12.11 ns (right). Both paths are in the rx
register blocks, not in the receivers. They run from the bridge's ``access``
register through the counter scan's ``pick_access`` and ``pick``, the
selection of a pending count among 120 counters and the request decode into
the counters' value registers, with nine LUT levels and mostly routing.
Placed alone the block made 130.9 MHz (run record "Register port and spy
copier"), so the whole device stretched it by about 40%.

Control clock, 12.73 ns against 20 ns, from the SPI port's access address
into the register decode. SRAM clock, 7.45 ns against 10 ns, from the bridge's
request address into the SRAM read address. Machine clock, 8.34 ns against
25 ns, from the slot timer's tag into the accept front end.

Crossing check
--------------

``make crossings-A1`` lists 22 crossings and fails on four of them. All four
are the asynchronous assertion of a reset synchroniser: a soft reset register
of the control domain (or the machine reset in the accept front end) through
the OR gate of ``async_reset`` into the LSR pin of a ``reset_sync`` flip-flop.
Yosys renamed those flip-flops after the nets they drive (for example
``core.engine[0].seeding.inner_layer.rst``), so the check's name test did not
recognise them. The PLL 1 crossings are inside their windows (machine to core
1.59 ns against 12.5 ns, machine to link clocks 3.07 and 4.08 ns against 8.33
ns, link clocks to the core's falling edge 0.89 and 1.06 ns against 2.08 ns).

The run also showed that the check was blind where it matters: nextpnr's
critical paths hold one path per pair of clocks, so the data crossings of a
pair whose worst path is a reset, such as the register bridge's request and
acknowledge between the control and the core domain, were not seen at all.
The route runs now add nextpnr's detailed net timing to the report, and the
check was rebuilt on it and on the netlist. On the same netlist placed and
routed again (seed 1, the same critical paths), it classifies 921 crossings
and passes (run record "Crossing check on the bring-up image").

Whole image of variant A
------------------------

``make pack-check-A`` on the tree of ``c33769e``, the first whole synthesis
with the register port, SRAM controller and spy copier connected, packs to

::

    Info:     Total LUT4s:     139910/83640   167%
    Info:           RAM LUTs:  10788/10455   103%
    Info:               DP16KD:     184/    208    88%
    Info:           TRELLIS_FF:   59922/  83640    71%

so the image is 1.67 times the device in LUT4 sites (1.61 at ``9c94508``,
before the register port) and now also over in RAM-capable slices. The check
fails on purpose, as it must while the design exceeds the device.

Later runs: the image with the spy writer routes slowly
-------------------------------------------------------

The same target on the tree of ``19c0850``, after the spy pre-buffer and
writer, the receive bank's instantiated decode ROMs and the registered merge
window had come in, packs to 56,326 LUT4 sites (67%), 29,037 flip-flops and
95 DP16KD. The first image's router finished in 620 seconds. With the static
placer this one still had 52,425 overused arcs after 4,962 seconds and
458,000 iterations, falling by about 300 per 1,000 iterations, and we
stopped it. Two more runs of the same netlist, side by side, seed 1:

==========================  ========================================================
Run                         Outcome
==========================  ========================================================
static placer, router2      overuse 11,528 at iteration 7, rising to 17,435 at
                            iteration 21; stopped
heap placer, router1        routed in 2,426 seconds of routing
==========================  ========================================================

Clocks of the heap run after routing (``--timing-allow-fail``):

===========  =========  ==========  ======
Clock        Required   Achieved    Result
===========  =========  ==========  ======
clk_core     80 MHz     43.23 MHz   fails
clk_rx_left  120 MHz    103.69 MHz  fails
clk_right    120 MHz    93.12 MHz   fails
clk_sram     100 MHz    52.81 MHz   fails
clk_control  50 MHz     84.76 MHz   meets
clk_machine  40 MHz     125.66 MHz  meets
===========  =========  ==========  ======

The core and link clocks fail on the same paths as in the first run (the
merge start into the merger's load, the rx register blocks' counter scan),
which this tree did not yet have the fixes for. The SRAM clock is new: its
worst path, 18.94 ns, runs from the pre-buffer's row outputs through the spy
copier's record length, two divisions by three and a sum of the header's hit
and seed counts, into the length register. The copier now forms the length a
cycle later from a registered header, which the first write cannot miss
because its end test sees the previous length, 0 or at least 6.

The route runs now use the heap placer. We have not found why the static
placement congests so much more than before. Between the image that routed
quickly and this one, the spy writer added about 4,300 LUT4 sites and 13
DP16KD with wide buses across the die: it captures the five lanes of every
cycle from both receive banks, which sit on opposite sides, beside the
router, and reads the transmit record's 1,536 seed bits a word at a time.
A run of the same tree without the writer would tell, and was not made.

The rx register blocks were reworked on a tree without the spy writer, and
their own runs of this image routed: both link clocks reached 110.9 and
112.2 MHz, with every register input of the blocks within 5.70 ns, and the
core register block's increments arrived 16.48 ns after the clock, against
12.5 ns (run record "Register port and spy copier", section "Link RX
counters on the whole device").

Run of ``cbf9926`` with the heap placer
---------------------------------------

``make pnr-A1 PNR_OPTIONS=--timing-allow-fail`` on the tree of ``cbf9926``
(the merger's two-cycle load, the pipelined counter scan, the line stage's
seventh stage, the step stage's rework) with the route runs' heap placer,
seed 1: 56,794 LUT4 sites (67%), 30,220 flip-flops, 95 DP16KD, routed in
1,687 seconds. ``make crossings-A1`` passes, 921 crossings.

===========  =========  ==========  ======  =======================================
Clock        Required   Achieved    Result  Worst path
===========  =========  ==========  ======  =======================================
clk_core     80 MHz     51.90 MHz   fails   an engine's result balance into the
                                            merger's walk-state flags (19.27 ns)
clk_rx_left  120 MHz    133.94 MHz  meets   receive bank status position (7.47 ns)
clk_right    120 MHz    100.56 MHz  fails   the right bank's reset net into its
                                            scan phase (9.94 ns)
clk_sram     100 MHz    48.31 MHz   fails   from the pre-buffer's row outputs into
                                            the spy copier (20.70 ns)
clk_control  50 MHz     73.63 MHz   meets
clk_machine  40 MHz     153.00 MHz  meets
===========  =========  ==========  ======  =======================================

The left link clock now meets 120 MHz on the whole device, and the core clock
rose from 39.95 to 51.90 MHz, but the merger's load still decides it: the
merge mask that core_top predicts from the engines' result balance reaches the
walk state's flags through about 19 ns, mostly routing, because the four
stores sit with their engines across the die. The right link clock is limited
by its bank's reset net, which crosses the die from the reset synchroniser.
The SRAM path starts where the earlier one did, at the pre-buffer's row
outputs, and yosys's names do not show whether it is the record length that
``2da0045`` moved a cycle later; that commit came after this tree and has not
been placed.

Whole image of variant A at ``ac2377e`` (this tree plus documents and the
placer change): ``make pack-check-A`` gives 145,150 LUT4 sites (1.74 times the
device), 10,792 RAM LUTs (1.03 times), 197 DP16KD (0.95 times) and 64,265
flip-flops, and fails on purpose.

What the first run decides
--------------------------

The flow, the constraints and the I/O plan hold on the device: every port
found its pin, the edge clocks were promoted to their banks (``eclk_left`` to
bank 7, ``eclk_right`` to banks 2 and 3), and the PLLs, dividers and
synchronisers placed. Three clocks fail, and each failing path is a shell
path that met its target placed alone or was already known to miss it. They
are the merger's load with the sequencer's start decision, and the rx
register blocks' counter scan. The engine's own paths sit behind them and
are not yet visible.

Not run: other seeds, hold, the bitstream and any simulation of the
netlist.

Four seeds of ``d2da0c7``
-------------------------

``make signoff-A1`` on the tree of ``d2da0c7`` routes seed 1 and seeds 2 to 4
side by side, with the heap placer and no allow-fail option. Synthesis took
about 8 minutes. Every seed packs to 58,625 logic cells of 83,640 (70%),
30,235 flip-flops and 95 DP16KD.

=====  ===========  =========  ===========  =========  ===========  ===========  ====
Seed   clk_core     clk_right  clk_rx_left  clk_sram   clk_control  clk_machine  Hold
=====  ===========  =========  ===========  =========  ===========  ===========  ====
1      45.64        90.09      140.85       50.58      77.41        133.44       0
2      not routed
3      44.30        103.69     141.22       50.61      79.65        138.08       0
4      47.11        111.31     142.65       47.39      84.73        134.63       0
=====  ===========  =========  ===========  =========  ===========  ===========  ====

Figures are in MHz against 80, 120, 120, 100, 50 and 40, and Hold is the
number of hold violations that nextpnr reports, which it prints only when
there are any. Seeds 1, 3 and 4 routed in 1,489, 3,142 and 989 seconds of
router time. Seed 2 still had about 13,600 overused wires after 4,861
seconds and was stopped, so its folder has no report and the check counts
it as failed. The sign-off check fails, as it must: the committed seed
misses three clocks and no other seed meets them.

The worst paths are those of the ``cbf9926`` run. The core clock runs from
an engine's result balance (or the sequencer's age) into the merger's
``ahead_second`` flags, 4.6 to 4.8 ns of logic and 16.6 to 17.8 ns of
routing. The right link clock runs from the bank's reset register into its
scan phase. The SRAM clock path now lies inside the SRAM register block's
counter scan (``sram_registers.counters``, 9.19 ns of logic and 10.58 ns of
routing on seed 1), so the pre-buffer path of the earlier run is gone with
``2da0045``. This tree predates the counter change that keeps the scan
running through a reset, and the SRAM block uses the counters' direct form.

Not run: the crossing check and the bitstream on these seeds, and seed 2 to
its end.

Four seeds of ``a474b20``
-------------------------

``make signoff-A1`` on the tree of ``a474b20``, which adds the mends of this
round: the step stage's write in flight, the slot-start rework of the
sequencer, receive banks and transmitters, the inverted SRAM clock, and the
counters that keep their counts through a reset. Every seed packs to 61,021
logic cells of 83,640 (72%), 30,710 flip-flops and 95 DP16KD, against 58,625
cells at ``d2da0c7``.

=====  ===========  =========  ===========  =========  ===========  ===========  ====
Seed   clk_core     clk_right  clk_rx_left  clk_sram   clk_control  clk_machine  Hold
=====  ===========  =========  ===========  =========  ===========  ===========  ====
1      not routed
2      48.88        86.67      104.33       51.86      72.88        122.22       0
3      50.75        81.05      109.41       49.62      77.46        132.00       0
4      53.59        77.30      113.47       51.36      69.39        126.10       0
=====  ===========  =========  ===========  =========  ===========  ===========  ====

Seeds 2, 3 and 4 routed in 2,860, 2,627 and 2,483 seconds of router time.
Seed 1 still had about 15,100 overused wires after 2,960 seconds and was
stopped, and the check reports its log as unfinished. The check fails:

::

    signoff: seed1/pnr.log does not end normally
    seed2          clk_core          48.88    80.00  MISSED
    seed2          hold                  0        0  met
    signoff: committed seed misses timing, 0 of 3 other seeds meet it

The left link clock, which met 120 MHz on every earlier run, now misses it,
and the right link clock falls to 77.30 to 86.67 MHz. Both are set by the
slot-start rework, which was not timed out of context. On the right clock
the transmitters' sampled marker tag (``transmit.tag_sample``) reaches the
frame schedule's entry flags (``entry_pending``, ``entry_match``) through
2.75 ns of logic and about 10 ns of routing. On the left clock the paths run
from the bank's slot marker into the lanes' hit match, or from the accept
position into the deskew write pointers. The core clock runs from an
engine's result balance into the merger's walk-state flags, as before. The
SRAM clock stays inside the SRAM register block's counter scan
(``sram_registers.counters.pending``, 9.15 ns of logic).

Not run: the crossing check and the bitstream on these seeds, and seed 1 to
its end.

Long bursts of syncs: runs at ``428c0df``, ``bbc1244`` and ``4efd933``
----------------------------------------------------------------------

``make signoff-A1`` ran on the tree of ``428c0df``, which has the 7-bit
slot tag, the transmitter of ``cc1dfc8`` and the receive bank of
``e2ab75e``, again on ``bbc1244``, which adds the receive bank's registered
start of frame and fill flags (``3cc5981``), and last on ``4efd933``, where
the bank's link-side logic takes the domain reset through a register of its
own. The image of ``bbc1244`` packs to 60,111 logic cells of 83,640 (72%),
30,800 flip-flops and 95 DP16KD.

===========  ====  ========  =========  ===========  ========  ===========  ===========  ====
Tree         Seed  clk_core  clk_right  clk_rx_left  clk_sram  clk_control  clk_machine  Hold
===========  ====  ========  =========  ===========  ========  ===========  ===========  ====
``428c0df``  3     49.39     103.31     134.54       52.94     81.42        138.29       0
``bbc1244``  1     44.47     96.45      129.80       49.56     83.95        124.56       0
``bbc1244``  3     43.57     91.95      110.27       49.60     84.80        132.61       0
``4efd933``  3     44.74     117.38     139.16       46.93     85.51        130.70       0
===========  ====  ========  =========  ===========  ========  ===========  ===========  ====

Figures are in MHz against 80, 120, 120, 100, 50 and 40. Seed 3 of
``428c0df`` routed in 1,183 seconds of router time, and seeds 1 and 3 of
``bbc1244`` in 1,567 and 1,763, and seed 3 of ``4efd933`` in 1,905. The
other seeds stalled at about 14,000 to
15,000 overused wires: seeds 1, 2 and 4 of ``428c0df`` were stopped after
3,150 to 3,400 seconds and seeds 2 and 4 of ``bbc1244`` after 3,030 and
3,070 seconds, and seeds 1, 2 and 4 of ``4efd933`` at about 13,900, 14,300
and 18,300 after 2,720 to 2,920 seconds. The check reports them as
unfinished and fails:

::

    signoff: build/flow/A1/seed1/report.json is missing
    build/flow/A1/seed3          clk_right        117.38   120.00  MISSED
    build/flow/A1/seed3          clk_rx_left      139.16   120.00  met
    build/flow/A1/seed3          hold                  0        0  met
    signoff: committed seed misses timing, 0 of 3 other seeds meet it

The committed seed is 1, so seed 3 counts as another seed.

The slot-start paths of the transmitters are gone from the right link
clock. On ``bbc1244`` that clock is set by the receive bank's reset: the
domain's reset synchroniser, which also serves the lane counters and the
register block, sits at (17, 81) to (23, 85), and its net reaches the right
bank's scan sequencer at (122, 4) after 8.94 to 9.03 ns of routing. The left
link clock runs from the bank's sampled marker tag (``tag_sample``), placed
2.6 ns of routing away from the lanes, through ``slot_start`` into a lane's
``filled`` flag (7.70 and 9.07 ns, 1.92 ns of it logic). The core clock
still runs from an engine's result balance into the merger's
``ahead_second`` flags (4.62 ns of logic, 17.87 to 18.33 ns of routing), and
the SRAM clock inside the SRAM register block's counter scan (9.19 ns of
logic). The placement of the left bank's ``tag_sample`` and the spread
between seeds are larger than the gain of the bank's last timing round, which
reached 171.61 to 176.40 MHz out of context.

With the bank's own reset register (``4efd933``) the long reset route ends
at that register, and the right link clock rises to 117.38 MHz on seed 3.
What limits it now is the same synchroniser's net into the input registers'
reset of the right bank (``rx[13]``, 7.96 ns of routing from (29, 80) to
(126, 14)); those registers keep the domain reset, because it must assert
while the link clock is stopped. The left link clock, 139.16 MHz, runs from
a lane's ``hit_write`` through the hit compare and ``at_first`` into the
accept position, within the bank. ``make crossings-A1 PNR_SEED=3`` on this
run passes:

::

    summary: 65 reset, 82 window, 54 synchroniser, 328 gray, 3 bits, 421 exception, 108 unclocked,
      87 dual-clock RAM pairs, 72 block RAM pins timed on the other port's clock
    PASS: 953 crossings synchronised, within their windows or listed

The 72 pins are ADB3, ADB4 and RSTB of the 24 transmit seed RAMs, which
nextpnr times on the core clock. Not run: the bitstream, and seeds 1, 2
and 4 of ``4efd933`` to their end.

Spy and transmit reset mends: run at ``abb8edf``
------------------------------------------------

``make signoff-A1`` ran on the tree of ``abb8edf``, which adds the
pre-buffer slot count (slot timer, sequencer, transmit record, spy writer,
accept front end and copier), the transmitters' schedule that runs on through
a transmit reset with a schedule reset of its own, and the link units'
timing round of the run record "Link out-of-context timing". Synthesis took
about 8 minutes. The image packs to 59,877 logic cells of 83,640 (71%),
30,844 flip-flops and 95 DP16KD. Routes now stop after 3,600 seconds
(``PNR_TIME_LIMIT``). The placement picture beside this record is of seed 2.

===========  ====  ========  =========  ===========  ========  ===========  ===========  ====
Tree         Seed  clk_core  clk_right  clk_rx_left  clk_sram  clk_control  clk_machine  Hold
===========  ====  ========  =========  ===========  ========  ===========  ===========  ====
``abb8edf``  2     46.38     113.64     133.62       51.56     84.87        143.78       0
``abb8edf``  4     43.51     105.39     137.99       49.32     83.20        114.46       0
===========  ====  ========  =========  ===========  ========  ===========  ===========  ====

Seeds 2 and 4 routed in 1,248 and 2,038 seconds of router time. Seeds 1 and
3 were stopped at the time limit with 14,182 and 17,825 arcs left to route.
The check fails:

::

    signoff: build/flow/A1/seed1 was stopped at the route time limit
    build/flow/A1/seed2          clk_right        113.64   120.00  MISSED
    build/flow/A1/seed2          clk_rx_left      133.62   120.00  met
    build/flow/A1/seed2          hold                  0        0  met
    signoff: build/flow/A1/seed3 was stopped at the route time limit
    signoff: committed seed misses timing, 0 of 3 other seeds meet it

On seed 2 the right link clock is again set by the reset synchroniser's net
into the input registers' reset of the far bank (``rx[13]``, 8.24 ns of
routing from (32, 86) to (126, 14)). On seed 4 it runs from the marker tag
sample, which yosys has merged between the transmitters and the right
receive bank because both sample ``m_slot_tag`` on the same clock. The
merged register sits beside the transmitters at (65, 71), and the bank's
``slot_start`` then takes 4.50 ns of routing to the far lanes' cut flags
(9.49 ns in all). A keep attribute on the bank's marker samples would keep
them apart, and it was not tried. The left link clock on seed 2 runs within
the bank, from a lane's ``hit_match`` through ``advance`` into the fill
copy (7.48 ns, 5.78 ns of it routing). The core clock still runs from an
engine's result balance into the merger's ``ahead_second`` flags (4.83 ns of
logic, 16.73 ns of routing), and the SRAM clock into the SRAM register
block's counter scan (9.19 ns of logic). ``make crossings-A1 PNR_SEED=2``
passes:

::

    summary: 71 reset, 86 window, 54 synchroniser, 328 gray, 3 bits, 435 exception, 108 unclocked,
      89 dual-clock RAM pairs, 72 block RAM pins timed on the other port's clock
    PASS: 977 crossings synchronised, within their windows or listed

The two new dual-clock RAM pairs are the accept front end's pre-buffer slot
history (``buffer_history``, machine to SRAM clock), whose delay is not in
the routed report. Not run: the bitstream, the crossing check on seed 4, and
seeds 1 and 3 beyond the time limit.

Full-size place and route of variant A
======================================

Variant A was synthesized whole and handed to nextpnr once, to see how far
the design is from the device. The netlist came from ``make synth-A``
(yosys 0.69, ``read_slang``, ``synth_ecp5 -nowidelut``) on the working tree
of 15:10 UTC, whose nearest commit is ``3bca922``. Synthesis took 68
minutes. Place and route ran as

::

    flow/pnr.sh route build/flow/A/seeder_top.json <out> 1 --timing-allow-fail

that is ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static
--seed 1`` with both constraint files. ``--timing-allow-fail`` was given
because this first run was only meant to get figures, and no release run
uses it. The run was stopped by its 30-minute time limit during global
placement.

Result
------

::

    Info:     Total LUT4s:     331246/83640   396%
    Info:               DP16KD:      83/    208    39%
    Info:           TRELLIS_FF:   85175/  83640   101%
    Info:         TRELLIS_COMB:  354108/  83640   423%
    Info: overlap: COMB=100.0%, FF=99.8%, RAM=97.0%, MUL=0.0%

The design needs four times the device's logic. The placer could not spread
it, so there is no routed design, no clock figure, no worst path and no
placement picture from this run. The run record "Area study" splits the size
by unit: the four seeding engines hold 82% of it, and the line units, the
ranker, the engine's valid-bit multiplexers and the merger are the largest
items.

What follows
------------

The engine and the merger must be rebuilt for area before any full-size run
can place. The area study gives a budget for an image at 75% of the device.
Variant B, at 5.8 times the device by the area study's unit sums, was not
placed. Its whole-design synthesis, started with A's, had not finished after
100 minutes.

Whole-design synthesis after the unit reductions
------------------------------------------------

Variant A was synthesized whole again with ``make synth-A`` at commit
``deab943``, after the circle lane, merger, link and result-time changes
and the first ranker rewrite. It took 153 minutes, most of it in ABC9
mapping.

::

    46520   CCU2C
       92   DP16KD
   249871   LUT4
     4577   TRELLIS_DPR16X4
   107280   TRELLIS_FF

That is 370,373 LUT4 sites (LUT4, two per CCU2C and six per DPR16X4), 4.4
times the device's 83,640, and 107,280 flip-flops, 1.28 times its 83,640.
The sum of the units synthesized alone gives the same picture. The image is
larger than the 331,246 LUT4 of the first run because the engine of the
revised rules (two side combinations and wider line units) is larger than
that of the first rules, more than the circle lane, merger and ranker
reductions take out. Placement was not tried, because it would stop in
global placement as before.

Whole-design synthesis with the coincidence engine
--------------------------------------------------

The coincidence engine replaced the engine of the revised rules, and the
whole design of variant A synthesized at ``7872990`` packs to 143,845 LUT4
sites (1.72 times the device) and 220 DP16KD (1.06 times), with 54,928
flip-flops (run record "Engine size"). Packing therefore still fails, and
placement was not tried.

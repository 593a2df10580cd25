I/O skeleton place and route
============================

The skeleton (``tests/top/io_skeleton.sv``) has the full port list of
``seeder_top`` on the real pin plan, both PLLs, an edge clock and divider
per side, DELAYF and IDDRX2F on all 24 inputs and ODDRX2F on all 8 outputs.
It was built with yosys 0.69 (``read_slang``, ``synth_ecp5 -nowidelut``)
and nextpnr-ecp5 0.11.1 (``--85k --package CABGA554 --speed 7 --placer
static --seed 1``) with ``constraints/pins.lpf`` and
``constraints/timing.lpf``. ``make io-skeleton`` repeats the final run and
checks its report.

Edge clocks and dividers
------------------------

The first skeleton had one ECLKSYNCB and one CLKDIVF per bank (bank 7, bank
2, bank 3), each fed from CLKOP of the upper-left PLL. Packing failed:

::

    Info: Promoted 'eclk[2]' to bank 3 ECLK0.
    Info: Promoted 'eclk[0]' to bank 7 ECLK0.
    Info: Promoted 'eclk[1]' to bank 2 ECLK0.
    ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI

nextpnr gives each bank's first edge clock the index 0 and places a divider
on the CLKDIVF of its side with the same index. Both right banks then claim
the right CLKDIV0, and the second one finds its input already taken. A
``BEL`` attribute on the divider does not help, because the packer
overwrites it.

We then drove banks 2 and 3 from one ECLKSYNCB and one divider. The packer
accepted that, but routing failed:

::

    ERROR: Unable to route edge clock source 'clk_edge' to pin
    'bank[1].sync_buffer.ECLKI' using dedicated routing.

The upper-left PLL has no dedicated path to the right-hand edge clocks.
Feeding the right ECLKSYNCB through an ECLKBRIDGECS fixed this, after its
second clock input was tied to the PLL output as well (tied low it also
needs an edge clock route and fails the same way). With the bridge, the
packer puts the right edge clock on index 1 of both banks:

::

    Info: Promoted 'eclk[1]' to bank 3 ECLK1.
    Info: Promoted 'eclk[0]' to bank 7 ECLK0.
    Info: Promoted 'eclk[1]' to bank 2 ECLK1.

A bridged skeleton with separate dividers for banks 2 and 3 fails again,
now on the right CLKDIV1, for the same reason as the first run.

======================================  ==========================================
Edge clock arrangement                  Result
======================================  ==========================================
3 gates and dividers from the PLL       pack fails, both right dividers on CLKDIV0
1 right gate and divider from the PLL   route fails, PLL cannot reach the right side
bridge with CLK1 tied low               route fails on the bridge input
bridge, 2 right gates and dividers      pack fails, both right dividers on CLKDIV1
bridge, 1 right gate and divider        routed, all clocks met
======================================  ==========================================

The pin plan stays as it is. The right receivers and the transmitters share
one 240 MHz edge clock and one 120 MHz divided clock (``clk_right``), and
the left receivers have their own (``clk_rx_left``). The link TX domain
keeps its own reset. The top level follows the same arrangement.

Final run
---------

Every I/O cell and DDR register was placed, and the LVDS inputs got their
on-chip termination (``PIOA.DIFFRESISTOR 100`` in the configuration).

::

    Info:           TRELLIS_IO:     113/    365    30%
    Info:              IOLOGIC:      32/    224    14%
    Info:              EHXPLLL:       2/      4    50%
    Info:              CLKDIVF:       2/      4    50%
    Info:            ECLKSYNCB:       2/     10    20%
    Info:         ECLKBRIDGECS:       1/      2    50%

==================  ==========  ==============
Clock               Constraint  Achieved
==================  ==========  ==============
clk_rx_left         120 MHz     205.5 MHz
clk_right           120 MHz     277.5 MHz
clk_core            80 MHz      1009 MHz
clk_machine         40 MHz      1215 MHz
SRAM clock output   100 MHz     179.7 MHz
==================  ==========  ==============

The skeleton's logic is trivial, so the frequencies only show that the
clocks are constrained and routed. Not checked by this run: the timing of
the IDDRX2F and ODDRX2F pins against the link eye, the edge clock skew
between banks 2 and 3 behind the bridge, and the divider phase, which the
start sequence of the top level sets and the link clock unit test checks in
simulation. No bitstream was loaded on hardware.

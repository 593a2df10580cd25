SRAM interface timing with a forwarded clock
============================================

The SRAM clock left through an ODDRX1F with ``D0 = 1`` and ``D1 = 0``, so its
rising edge left the pad on the same internal edge and with the same
registered I/O delay as the address, control, byte enables and write data
that the controller launches on that edge. The earlier budget table took the
SRAM's edge at 0 ns for writes and at 1.0 ns for reads, although the
forwarded clock has the same 4.5 ns output delay as the other pins. Counted
with that delay, a command and the SRAM's edge both arrived 5.5 ns after the
internal edge, and the read word reached the FPGA at 29.5 ns, against a
capture at 30 ns with 1.0 ns setup. With the budget's own figures the hold
at the SRAM and the read capture setup both missed by 0.5 ns.

The clock now leaves inverted (``D0 = 0``, ``D1 = 1``). The SRAM's edge
arrives 10.5 ns after the internal edge, half a cycle after its command, and
the read word reaches the pins at 24.5 ns, so the capture stays at the end
of cycle ``n + 2``. The controller names that cycle in ``CAPTURE_CYCLE``.
The earlier edge lets the SRAM drive a read word while the data of a write
one cycle before it is still on the bus, so a read now never directly
follows a write, as a write already never followed a read. The lines and
the figures are in the interface document, section "External interface
budgets".

Runs
----

``make sram-budget`` recomputes the lines from the forward's ``D0`` and
``D1``, the capture cycle and the document's assumed figures. With the old
forward:

::

    clock period 10.0 ns; forward D0 = 1'b1, D1 = 1'b0, rising 0.0 ns after the internal edge; read capture at the end of cycle n + 2
    FAIL: Outputs at the SRAM, hold: slack -0.5 ns
    FAIL: Read data at the FPGA, setup: slack -0.5 ns

``make sram-timing`` simulates ``seeder_top``'s SRAM pins on a board that
carries the budget's delays and checks setup and hold at both ends (commit
``82300a4``, which assumes an SRAM output hold of 3.0 ns). On the design
before the fix:

::

    timing: sram_addr at the SRAM: 512 changes, 512 violations, worst setup slack 8.500 ns, worst hold slack -0.500 ns
    timing: sram_dq read at the FPGA capture register: 642 changes, 642 violations, worst setup slack -0.500 ns, worst hold slack 9.000 ns

With the inverted forward but without the idle cycle after a write it
reports 22 overlaps of 2.0 ns at the SRAM's pins. With both changes:

::

    timing: data bus at the SRAM pins: 361 handovers, shortest gap 8.000 ns, 0 overlaps
    timing: sram_addr at the SRAM: 512 changes, 0 violations, worst setup slack 3.500 ns, worst hold slack 4.500 ns
    timing: sram_dq read at the FPGA capture register: 642 changes, 0 violations, worst setup slack 4.500 ns, worst hold slack 4.000 ns
    tb_sram_timing: PASS, 192 writes, 320 reads checked, no timing violation

The controller benches of ``make regs-test`` now drive the SRAM model
through a board with the same delays. Their controller bench fails on the
old forward and controller (329 of 855 checks fail, with wrong fetched words
and bus overlaps) and passes with the fix.

============================  ==========  ==========
Line (``make sram-budget``)   Before      After
============================  ==========  ==========
Outputs at the SRAM, setup    8.5 ns      3.5 ns
Outputs at the SRAM, hold     -0.5 ns     4.5 ns
Read data at the FPGA, setup  -0.5 ns     4.5 ns
Read data at the FPGA, hold   7.0 ns      2.0 ns
============================  ==========  ==========

The simulation finds the same margins, except 4.0 ns of read hold with its
longer SRAM output hold.
The hold lines use two figures that the budget did not give, an SRAM output
hold of 1.0 ns and an FPGA input hold of 0.5 ns, both assumed. ``make
regs-test`` (with two new planted faults, a capture a cycle early and a read
right after a write), ``make tb-ci`` (25 cases) and ``make top-lint`` pass
at commit ``601eeab``.

Not checked
-----------

Every figure is assumed, and the controller is not placed at the pins, so
neither the packing of each output register into its I/O cell nor the skew
between the pins of banks 4 and 6 and the forwarded clock is known. A skew
takes from the output lines (3.5 ns). The half-cycle offset relies on the
PLL's 50 % duty cycle. The top-level testbench connects the SRAM model
without delays. There the model drives a read word from 15 to 25 ns, before
the capture at 30 ns, so a word read through the SRAM window would be wrong.
Its writes are checked, but no top-level case reads the SRAM window.

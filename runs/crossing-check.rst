Crossing check on the bring-up image
====================================

The crossing check (``scripts/check_crossings.py``, ``make crossings-A1``)
now looks at every register and block RAM input of a routed image that is
reached from a clock other than its own, instead of one worst path per pair
of clocks. It reads the ``detailed_net_timings`` section that nextpnr adds
to its report with ``--detailed-timing-report`` and the yosys netlist that
was placed. Each crossing is put into one of the classes of the
specification, section "Clocks, crossings and resets", subsection "Crossing
check": reset synchroniser, PLL 1 window, synchroniser, Gray bus, listed
capture register, listed pin or dual-clock RAM. Anything else fails.

Why the first check failed
--------------------------

The first routed bring-up image (variant A with engine 0 alone) failed the
old check on four pairs of clocks:

::

    ERROR: posedge clk_control -> posedge clk_core: asynchronous path ends in core.engine[0].seeding.inner_layer.rst_TRELLIS_FF_Q, not a synchroniser
    ERROR: posedge clk_control -> posedge clk_machine: asynchronous path ends in accept_front.rst_machine_TRELLIS_FF_Q, not a synchroniser
    ERROR: posedge clk_control -> posedge clk_rx_left: asynchronous path ends in left_counting.rst_link_TRELLIS_FF_Q, not a synchroniser
    ERROR: posedge clk_machine -> posedge clk_sram: asynchronous path ends in accept_front.sram_clear_LUT4_Z_C_TRELLIS_FF_Q, not a synchroniser

All four are the asynchronous assertion of a reset synchroniser. Yosys names
a register after one of the names of the net it drives. The last stage of
the core's chain drives ``rst_core``, which the engine calls
``inner_layer.rst``, so the stage became
``core.engine[0].seeding.inner_layer.rst``, and the name test for "sync"
missed it. The report's critical paths hold the worst path of each pair
only, so every data crossing of these pairs, the register bridge's request
and acknowledge among them, was hidden behind the reset path. The new check
recognises a reset synchroniser by its structure: registers on one clock
and one asynchronous reset, the first loading the released value from a
constant and each later one the stage before.

Reading the net timings
-----------------------

The net timings are not what their name suggests, and the check is built on
what nextpnr 0.11.1 actually writes:

* An entry is keyed by the net on a register or block RAM input, and its
  ``driver`` is that net's driver, often a LUT. The entry's ``event`` is the
  launch clock of its first endpoint entry only.
* An endpoint gets one entry per launch clock that reaches it, with its
  capture clock but without the launch clock. An endpoint with two launch
  clocks therefore shows two delays and one name. All endpoints of one net
  see the same launch clocks.
* The delay is the arrival time of the worst path from that launch clock:
  clock to output, logic and routing, not the routing of one net. On A1 each
  critical path's delay without its setup time equals the entry of its
  endpoint, for all 41 paths of the report.

The check therefore takes the launch clock from the entry when every
endpoint of a net has one entry, and from the netlist otherwise. It walks
the netlist back from each input through LUTs, carry chains, multiplexers
and LUT RAM read addresses to registers, block RAM outputs, DDR registers,
pins and PLL lock outputs. Both directions are cross-checked: a crossing in
the report with a launch clock that the netlist does not reach fails, as
does a netlist crossing that is missing from the report, and the number of
entries of an endpoint must equal the number of launch clocks the netlist
finds. Every critical path between two clocks must also be found again in
the net timings. LUT RAM write pins and the DDR registers' inputs, which
have no entries of their own, are checked in the netlist alone: they must
be reached from their write clock or divided clock only.

A window crossing is bounded by its arrival time plus the setup time of
its port, which the check takes from the critical paths of the same report
(0.356 ns for LSR, 0 for DI, M and CE). Where an endpoint has several launch
clocks, the largest of its delays bounds each of them (marked ``*`` in the
listing). A listed capture register is held to one period of its own clock,
taken from the report's constraints, which is stricter than the tag delay
plus one period that the specification requires.

Run
---

The netlist of the first bring-up run (sha256
``97135ece4aec35c3d3f722940e4ce7c9fa0f35192ba4217b03ee468eabaea7f7``) was
placed and routed again with the route command of ``flow/pnr.sh`` at ``b31dc51``,
which passes ``--detailed-timing-report``:

::

    flow/pnr.sh route build/flow/A1/seeder_top.json build/flow/A1 1 --timing-allow-fail

It took 23 minutes. The critical paths are identical to those of the first
run. The check was then run with the command of the ``crossings-A1`` target:

::

    python3 scripts/check_crossings.py build/flow/A1/report.json \
      --netlist build/flow/A1/seeder_top.json \
      --exceptions constraints/crossing_exceptions.txt

::

    summary: 65 reset, 64 window, 53 synchroniser, 318 gray, 3 bits, 418 exception, 72 unclocked,
      77 dual-clock RAM pairs, 72 block RAM pins timed on the other port's clock
    PASS: 921 crossings synchronised, within their windows or listed

The listing has one line per crossing. Grouped by class and pair, with the
worst delay of each group (ns):

================  ====================  ======  =====  ==========================================
Class             From, to              Inputs  Worst  What they are
================  ====================  ======  =====  ==========================================
reset             pins and control to   42      8.55   the eight 3-stage chains (``*_reset_sync``
                  every domain                         and ``start_reset``), renamed last stages
                                                       included
reset             machine to link RX,   11      8.55   the link chains, asserted while the link
                  TX and SRAM                          clock is not ready; the accept queue's
                                                       clear
reset             between core, link,   12      5.57   the 2-stage ``core_reset_sync`` and
                  machine and SRAM                     ``link_reset_sync`` of the dual-clock
                                                       buffers and the accept queue's resets
window            machine to core       22      1.59   slot marker, of 12.5
window            machine to            9       2.40   slot marker and link clock toggle, of 8.33
                  ``clk_rx_left``
window            machine to            25      1.73   slot marker and link clock toggle, of 8.33
                  ``clk_right``
window            clock edges of the    8       1.66   edge gate of the start sequence, phase
                  start sequence                       detector samples, of 2.08 to 12.5
synchroniser      link to core          27      3.49   ``aligned_sync`` (24 lanes), ``running``,
                                                       ``link_ready``
synchroniser      other pairs           26      5.85   SPI pins, PLL locks (untimed), ready,
                                                       heartbeat, domain reset flags, spy freeze,
                                                       status toggles, ``core_ready``
Gray bus          link and core         270     1.93   ``write_sync`` and ``status_sync`` of both
                                                       banks, ``write_sync`` of the transmitter
Gray bus          machine and SRAM      16      1.47   ``slot_gray``, ``write_gray`` and
                                                       ``read_gray`` of the accept queue
Gray bus          register bridge       32      1.63   request and acknowledge tags (listed)
bits              pins to core          3       3.45   ``slot_addr``, static (listed)
capture           control to the        106     1.87   ``request_cdc_*``, of 8.33 to 12.5
                  other domains
capture           other domains to      128     4.04   ``ack_cdc_data``, of 20
                  control
capture           core to link RX       96      2.40   ``status_cdc_flags``, of 8.33
pin               pins to machine       52      10.19  ``sync_in`` into the slot timer,
                                                       ``accept_in``
pin               pins to SRAM          36      4.12   ``sram_dq`` into ``dq_capture``
unclocked         clocks to pins and    72      10.33  output pins, ECLKSYNCB stop and CLKDIVF
                  clock controls                       reset of the start sequence
dual-clock RAM    link and core,        77      --     deskew block RAMs, lane status LUT RAMs,
                  machine and SRAM                     transmit seed and header RAMs, accept queue
================  ====================  ======  =====  ==========================================

Reset delays marked ``*`` in the listing are the largest of the pin, control
and machine paths into the same chain.

No crossing ends in a register without a synchroniser, so no RTL change is
needed for the bring-up image. The exceptions that this result rests on are
the capture registers of the register bridge and the lane statuses, the
Gray code of the bridge tags (``gray_next`` in the register package, which
the remote blocks echo) and the four pins, each with its reason in the
exception list.

Block RAM pins timed on the wrong clock
---------------------------------------

The 24 transmit seed RAMs are pseudo dual-port: a 36-bit write on the core
clock and a 9-bit read on ``clk_right``. nextpnr times read address bits 3
and 4 (``ADB3``, ``ADB4``) and the output reset (``RSTB``) against port A's
clock. They are driven by ``fetch_address`` and ``fetch_ram`` of the
transmitter on ``clk_right``, so nextpnr reports 72 ``clk_right`` to core
paths that do not exist and never times these pins on ``clk_right``:

::

    transmit.fetch_address[0] transmit.fetch_address_TRELLIS_FF_Q_1 posedge $glbnet$clk_right -> ADB3 posedge $glbnet$clk_core
    transmit.fetch_address[2] transmit.fetch_address_TRELLIS_FF_Q_4 posedge $glbnet$clk_right -> ADB5 posedge $glbnet$clk_right

The check takes the clock of every block RAM pin from the netlist (read pins
of a pseudo dual-port block on CLKB, the rest by their letter) and lists
these pins apart. The delays nextpnr gives for them, 1.6 to 5.0 ns, are well
below the 8.33 ns period, but they are not a setup check on the right clock.

Self-test
---------

``make crossings-selftest`` builds small netlists and reports in the test
and runs the check on them: a good image with one crossing of each class,
and for each class a bad case that must fail (a reset into a plain register,
a chain released to the wrong value, a late window, a window late by its
setup time, a bound taken from the worse of two launch clocks, logic before
a synchroniser, a synchroniser with two loads, a binary counter synchronised
bit by bit, a capture register without its own enable or exception, a late
capture, a pin without a synchroniser, a PLL lock into logic, a block RAM
read address from the wrong clock, a LUT RAM written from another clock,
a DDR output register fed from the core clock),
plus a report without net timings, an empty section, a crossing the report
misses, entries that disagree with the netlist, a critical path missing from
the net timings, an unreadable clock, a bad exception line and a missing
netlist. On the real report, an empty exception list fails with 453
problems, and the first run's report, which has no net timings, fails with
``has no detailed_net_timings``.

Not covered
-----------

* Clock skew and hold. The report's arrival times start at the launching
  register's clock pin, and the capture clock's own delay is not
  subtracted. On global clocks nextpnr gives the clock network no delay, so
  the skew between the two PLL 1 outputs is not known.
* The timing of pins: ``sync_in`` and ``accept_in`` against the assumed 3 ns
  setup (the slot timer's worst input path is 10.19 ns of logic and
  routing), ``sram_dq``, and every output.
* The reasoning behind an exception, which the check only matches by name.
  The Gray code of a bus is taken from its name when the name says Gray.
* The data of dual-clock RAMs, which cross inside the memory. The accept
  queue's entries are read from LUT RAM, so their delay into
  ``queue_cdc_slot`` is not in the report.
* The placement of synchroniser stages and their settling time.
* The DDR registers' edge clock to divided clock transfer, inside the
  primitives.
* The whole images of A and B, which do not fit the device.

``make crossings-A1 PNR_OPTIONS=--timing-allow-fail`` gives the same result.
Because the netlist was copied in, its synthesis and route stamps were
written by make first and the netlist and the routed configuration were then
marked as newer, so that the target did not synthesize or route again.

# Triplet seeder

Two trigger images for a drift-chamber trigger board, built from one
SystemVerilog source for an LFE5U-85F-7 in CABGA554: a beam-constrained
(variant A) and a displaced-track (variant B) triplet seeder. Each image
receives one event of hits every 600 ns on 24 LVDS lanes, finds seeds in four
seeding engines at 80 MHz and sends up to 32 seeds per event on 8 LVDS lanes,
95 symbols (1979 ns) after the event's last hit.

The design is not finished. The model, the units and their testbenches are
built, but the images do not fit the device and the efficiency targets are
missed by a wide margin. The status table and the known issues below say
where each part stands.

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, the exact seeding algorithm, schedule, clocks and resets |
| `doc/interface.rst` | link protocols, registers, spy record, outcomes where requests meet |
| `doc/pins.rst` | pin and bank plan, checked against the Trellis database |
| `doc/design_review.rst` | review cases, fixes and covering tests |
| `model/` | bit-exact Python model, event generator, vector and case writers |
| `runs/` | records of the runs that decided something |

## Test command

```
make test
```

runs every check that CI runs. `.ci/run` checks that the machine's tools are
present, installs pytest and docutils in a private environment under
`build/`, and calls `make test`. The targets run side by side and each keeps
its log in `build/targets/`. A target listed in `tests/known_misses.txt`
still runs and is counted as failed in the closing line, but does not fail
the run, and a listed target that passes does fail it.

`make full` runs the release set: both efficiency runs, the out-of-context
runs of every unit, whole-design synthesis, packing, place and route and
bitstreams of both variants (seed `PNR_SEED`), the crossing check on the
routed reports, all testbench cases of both variants and the netlist runs.
Long stages are redone only when the hash of their inputs changes.
`build/` holds all outputs and may be a link to a cache folder.

## Status

Figures come from the run records in `runs/` and from the commits named
there. "Passes" means that the named make target passed in a run of
`.ci/run` on a clean checkout with an empty HOME at commit `a95a712`, the
parent of the commit that brought this README. That run took 14
minutes and ended `16 passed, 1 failed`, the failed target being the listed
known miss `engine-test`. Because a listed miss could hide a new failure of
the same target, `engine-vectors` checks the engine's vectors and counts on
their own and must pass. The figures of `make tb-A` and `make tb-B` come from runs at
commit `979bdf3`; the later commits change no RTL behaviour.

| Item | Status | Figures and source |
|---|---|---|
| Specification, interface, pin plan, review table | written | `make docs-check` passes |
| Bit-exact model and generator | built | `make model-test`: 215 passed; `make model-planted`: 11 of 11 planted errors caught; `make model-vectors` reproduces every committed vector and case |
| Efficiency, variant A (target 0.98) | **missed** | 0.662 +- 0.0015, fake rate 0.426 (model at `bfcb95a`, 20,000 events, run record "Model efficiency run") |
| Efficiency, variant B (target 0.95) | **missed** | 0.468 +- 0.0015, fake rate 0.637 (same run) |
| Link receivers and transmitters | built | `make link-test` passes (loopback with lane delays, drift, CRC and code errors, a lane back shifted, domain resets); out of context 123.5 MHz (RX) and 129.9 MHz (TX) against the 160 MHz target, **missed** (run record "Link out-of-context timing") |
| Hit router, sequencer, transmit record | built | `make core-units` passes against the model; router out of context 113.5 MHz, target 107 met (run record "Core out-of-context timing") |
| Seed merger | built | passes against the model; out of context 76.3 MHz against 107, below the 80 MHz clock, **missed** |
| Seeding engines | built, revised rules | `make engine-vectors` passes: every vector and count of the 40 engine files matches the model (928 events); `make engine-test` adds the result time: the results come up to 28 cycles after test cycle 39 against 18, **missed** (run record "Seeding engine out-of-context timing"); out of context the engine of the first rules reached 50.2 MHz against 107 and 81% of the device for variant A alone, and the revised engine is larger and was not placed |
| Top level, clocking, resets | built | `make top-unit` passes (slot timer, link clock start-up from the wrong divider phase); `make top-lint` passes |
| Pin plan | checked | `make pins-check` passes and rejects nine bad plans; I/O skeleton routed with all clocks met (run record "I/O skeleton place and route") |
| Top-level testbench | built | `make tb-ci` passes (A nominal, B nominal, A transmit reset: every event bit-exact with the model, latency 950 bits on every event); `make tb-A`: 12 of 15 cases pass, `make tb-B`: 7 of 9 (known issue 6) |
| Whole-design size | **does not fit** | variant A 3.6 and variant B 5.8 times the device's LUTs (run record "Area study") |
| Full-size place and route, variant A | **failed** | 331,246 LUT4 (396%), stopped in global placement (run record "Full-size place and route of variant A") |
| Variant B place and route, bitstreams, crossing check on a routed design | not run | the design does not fit |
| Spy buffer, SRAM controller, SPI register port | not built | outputs held idle |
| Planted faults | caught | `make faults`: 4 rows caught, 2 shown equivalent |

## Known issues

Each item gives the reason. Items 1 to 3 decide what the next round works on.

1. **Efficiency targets missed.** The model gives 0.662 (A, target 0.98) and
   0.468 (B, target 0.95). Three different attempts are recorded in the run
   record "Model efficiency run": the first rules (0.516 and 0.340), the
   revised rules with two side combinations, the `|M| + 32*|E23|` match
   and the stereo rule of the ranker (0.703 and 0.479 with 4 and 6 line
   units), and the best parameter set found within them (0.723 and 0.496).
   What limits it: at 0.19 hits per cell almost 90% of the circle candidates
   are fakes, and a fake that shares hits with a track usually has the lower
   cost because it is the best of many accidental combinations; this costs
   19% (A) and 36% (B) of the tracks in ranking. Even without noise A
   reaches only 0.937. Hit inefficiency (0.998 per layer, six hits) and
   truncation alone take 1.3% of the 2% that A may lose. Review case 15
   (accidental stereo roads) therefore stays open. Reaching the targets needs
   a change of the algorithm or of the detector assumptions, which goes
   through a new review of the plan.
2. **The images do not fit the device.** Variant A needs 3.6 times and
   variant B 5.8 times the LUTs of the LFE5U-85F (run record "Area study").
   The four seeding engines hold over 80% of it: parallel line units, the
   ranker's comparisons against register arrays, and valid bits read through
   wide multiplexers. The line units are held at 2 (A) and 4 (B), below the
   model's preference of 4 and 6, which costs 4.1 and 1.1 points of
   efficiency. The area study gives a budget per unit for an image at 75% of
   the device; the engine part of it needs rule changes that the model has
   not run yet.
3. **No full-size place and route, no routed timing, no bitstream.** The one
   full-size run of variant A stopped in global placement at 396% of the LUTs
   (run record "Full-size place and route of variant A"). So no clock is
   known to close on the whole device, the crossing check has not run on a
   routed image, hold is unchecked, the region constraints and the shared
   floorplan of the two images do not exist yet, and no placement picture
   could be made.
4. **Out-of-context timing misses.** Engine A 50.2 MHz (first-rules engine;
   the revised one is larger and was not placed) against 107; link receive
   bank 123.5 MHz and transmitter 129.9 MHz against 160 (both above the 120
   MHz operating clock, with a thin margin); seed merger 76.3 MHz, below even
   the 80 MHz core clock. The router and the circle lanes meet their
   targets.
5. **Engine result time.** The engine delivers its seeds up to 18 cycles
   after test cycle 39, against the 18 of the unit interface (worst over
   all engine vectors, `make engine-test` at `9998de3`; every vector and
   count matches).
6. **Top-level cases that fail.** `make tb-A` and `make tb-B` (release
   targets) fail five cases. In `top_B_truncated` and
   `top_B_misaligned_lane` an engine reports so late (item 5) that the merge
   runs out of time and leaves seeds out (seed overflow set), which the model
   does not do. In `top_A_reset_rx` event 83 goes out with no seeds and no
   flags where the model gives one seed; its cause is not found yet. In
   `top_A_reset_core` the transmitter marks a late record with an inverted
   CRC, a behaviour the specification does not have (it asks for a flushed
   frame). In `top_A_reset_machine` two events after the machine reset come
   out one symbol late (960 bits instead of 950). The CI set (`tb-ci`)
   passes.
7. **Whole-design synthesis and packing are not in CI.** Synthesis takes over
   an hour per variant at the current size, and packing fails on purpose
   while the design exceeds the device. Both are release targets.
8. **Spy buffer, SRAM controller, SPI register port and accept logic are not
   built.** They are specified (interface document) and their outputs are
   held idle. The registers of the interface document, the drift-table
   writes and the soft resets are therefore not reachable from outside, and
   the SRAM budget is not checked against a routed design.
9. **Link details.** The right receivers and the transmitters share one edge
   clock and divider (run record "I/O skeleton place and route"). The IDDRX2F
   and ODDRX2F latencies and the DELAYF tap direction are assumptions of the
   behavioural models (`sim/primitives/README.rst`), and the transmitter's
   fixed latency at the pins depends on them. The `sync_in` path into the
   slot timer is not registered at the pin, so the assumed 3 ns setup is not
   met by construction. The receiver does not track drift after its delay
   scan.
10. **Four-state and netlist runs.** Icarus cannot parse the engines'
    assignment patterns, so the four-state run of the RTL did not run, and
    the netlist runs need a netlist that fits.
11. **Readings taken where the specification was open** are listed in
    `model/README.rst` (model) and in the run records; among them the
    routing window's 52-cycle drop, which the queue depth makes unreachable,
    and the line solution count, which is counted per listing.

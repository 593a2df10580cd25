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
`.ci/run` on a clean checkout with an empty HOME at commit `933106e`.
The commits after it change documents and run records, and `d960c82` makes
the coincidence search of the model's study line test one function, after
which `model-test`, `model-planted`, `model-vectors` and `bitline-test`
were run again and passed with the same results. That run took
30 minutes on a machine shared with other runs and ended
`18 passed, 0 failed`. No target is listed as a known miss.

| Item | Status | Figures and source |
|---|---|---|
| Specification, interface, pin plan, review table | written | `make docs-check` passes |
| Bit-exact model and generator | built | `make model-test` passes; `make model-planted`: 11 of 11 planted errors caught; `make model-vectors` reproduces every committed vector and case |
| Efficiency, variant A (target 0.98) | **missed** | 0.662 +- 0.0015, fake rate 0.426 (model at `bfcb95a`, 20,000 events, run record "Model efficiency run") |
| Efficiency, variant B (target 0.95) | **missed** | 0.468 +- 0.0015, fake rate 0.637 (same run) |
| Link receivers | built | `make link-test` passes (loopback with lane delays, drift, CRC and code errors, a lane back shifted, domain resets); `make link-rom` checks the synthesized decode tables; receive bank out of context 4,689 logic cells against a budget of 4,600 (8,432 before) and 153.2 MHz with seed 1 (153.4 and 155.5 with seeds 2 and 3) against 160 MHz, both **missed** (run record "Link out-of-context timing", section "Receive bank area", `f32481b`) |
| Link transmitters | built | out of context 184.1 MHz (seeds 2 and 3: 180.9 and 174.8) against 160, met (same record, commit `55e2abd`) |
| Hit router, sequencer, transmit record | built | `make core-units` passes against the model; router out of context 112.5 MHz, target 107 met (run record "Core out-of-context timing", `6ddc2d4`) |
| Seed merger | built | passes against the model; 10,444 LUT4 sites (18,167 before), out of context 90.8 MHz against 107, **missed** after three attempts (same record) |
| Seeding engines | built | `make engine-test` passes: every vector and count of the 40 engine files matches the model (928 events), and every result comes within 18 cycles of test cycle 39 (run record "Seeding engine out-of-context timing"); one engine of variant A synthesizes to 90,132 LUT4 sites (commit `5cb9a9a`, run record "Circle lane area"), more than the device, so it cannot be placed alone, and its ranker has since shrunk from 20,721 to 12,516 sites, more than the device, so it cannot be placed alone; parts alone against 107 MHz: circle lane 138.1 (A) and 135.0 (B) (run record "Circle lane area"), pair enumerator 87.5 (A), line unit 69.2 (A) and ranker 54.5 (A), the last two below the 80 MHz clock, **missed** |
| Compact line unit prototype | built, not in the engine | `make bitline-test` passes against the model's line test on bit arrays; 4,124 LUT4 sites per unit, 118.8 MHz out of context (run record "Compact line unit prototype") |
| Top level, clocking, resets | built | `make top-unit` passes (slot timer, link clock start-up from the wrong divider phase); `make top-lint` passes |
| Pin plan | checked | `make pins-check` passes and rejects nine bad plans; I/O skeleton routed with all clocks met (run record "I/O skeleton place and route") |
| Top-level testbench | built | `make tb-ci` passes all 24 cases (15 of variant A, 9 of B): every output frame bit-exact with the model and a latency of 950 bits on every checked event |
| Whole-design size | **does not fit** | variant A synthesized whole at `deab943`: 370,373 LUT4 sites (4.4 times the device) and 107,280 flip-flops (1.28 times) (run record "Full-size place and route of variant A"); one engine of variant B alone synthesizes to 173,039 sites |
| Full-size place and route, variant A | **not run** | the design does not fit (run record "Full-size place and route of variant A" has the one earlier attempt, stopped in global placement at 396%) |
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
2. **The images do not fit the device.** One seeding engine of variant A synthesizes
   to 90,132 LUT4 sites at commit `5cb9a9a` (run record "Circle lane
   area"), more than the device's 83,640, and its ranker has since shrunk by
   8,205 sites (run record "Seeding engine out-of-context timing"). With the
   other units as measured alone in this round (receive banks 9,378,
   transmitters 5,610, router 13,200, merger 10,444), variant A needs about
   4.5 times the device. This is a sum over units synthesized alone, and
   the whole design synthesized at `deab943` agrees: 370,373 LUT4 sites
   (4.4 times) and 107,280 flip-flops (run record "Full-size place and
   route of variant A"). The engine is larger than the first rules' 60,591 sites
   (run record "Area study") because of the two side combinations and the
   wider line units of the revised rules. This round took 11,762 sites out
   of the engine's circle lanes, 8,205 out of its ranker and 7,723 out of
   the merger, which is far from enough. The line units are held at 2 (A)
   and 4 (B), below the model's preference of 4 and 6, which costs 4.1 and
   1.1 points of efficiency. The
   compact engine of the run record "Compact engine study" (a line test on
   bit arrays and the ranking moved into the merger) was reviewed before
   being built (design review cases 18 to 22). The review showed that it
   does not fit 75% of the device either, even by the area study's
   estimates, that the merger's limit of 32 examined seeds would cut seeds
   while the frame has room, and that the line test on bit arrays loses
   1.9% of the tracks that the exact test finds. Its line unit, built as a
   prototype, takes 4,124 LUT4 sites against a budget of about 2,500. So
   the proposal is not adopted. The engine needs a structure of about a
   tenth of its present size (the area study's budget is 7,900 LUT4 sites
   per engine), which the next round must design and review.
3. **No full-size place and route, no routed timing, no bitstream.** While
   the design is larger than the device, nextpnr cannot place it, so no
   clock is known to close on the whole device, the crossing check has not
   run on a routed image, hold is unchecked, the region constraints and the
   shared floorplan of the two images do not exist yet, and no placement
   picture could be made.
4. **Out-of-context timing misses.** The link receive bank, reduced to 4,689
   logic cells at `f32481b`, reaches 153.2 MHz with seed 1 against 160, with
   its worst path from the shared `running` through a lane's hit accept;
   before the reduction it reached 159.2 MHz in one run and 136.3 MHz in
   another of the same netlist and seed, so single runs differ by up to 15%
   (run record "Link out-of-context timing"). The seed merger reaches 90.8 MHz against 107
   after three attempts (76.3, 90.8 kept, 88.1 not kept); routing of the
   pick selects, each driving 72 bits of eight list reads, limits it, and
   ABC9 maps every path to the depth of the deepest (run record "Core
   out-of-context timing"). The engine's parts were placed alone after the
   result-time change. The ranker reaches 54.5 MHz, below the 80 MHz clock,
   with its worst path from the group counter through the acceptance chain
   into the accepted list; a restructure reached only 58.9 MHz with 47% more
   LUTs and was not kept. The line unit reaches 69.2 MHz (match register,
   slot test and score into the best-bucket compare) and the pair
   enumerator 87.5 MHz, both in A; B was placed only before these changes.
   The whole engine cannot be placed alone (run record "Seeding engine
   out-of-context timing"). The transmitter (184.1 MHz),
   the router (112.5), the circle lanes (138.1 and 135.0) and the prototype
   line unit (118.8) meet their targets.
5. **Result time without margin.** A full event reports exactly 18 cycles
   after test cycle 39, so any stage added between the pair enumerator and
   the ranker breaks the unit interface again.
6. **Top-level testbench allowances.** The checker exempts slots 86 to 119
   of `top_A_reset_machine`, from the first slot after the machine reset to
   the last before the resync, because the board is out of step with the
   lanes until then. The reset cases also let the flags named in each case
   differ in the slots that the reset touches (`tests/tb/README.rst`). A
   frame still being sent when a restart moves the symbol grid is cut, and
   no case covers it. A receive reset during the hit reads lets some hits
   reach the router while the bank is flagged missing, which the model
   cannot reproduce, and no top-level case covers it. A record at core cycle
   154, which the schedule allows but the sequencer never produces, could
   let a reset in a window of about 0.7 cycle send a stale seed group with a
   good CRC; only a simulation check would see it.
7. **Whole-design synthesis and packing are not in CI.** Synthesis takes
   153 minutes for variant A at the current size, and packing fails on purpose
   while the design exceeds the device. Both are release targets. CI itself
   took 30 minutes at `933106e` against an aim of 20, on a machine shared
   with other runs. Its longest target is `tb-ci` (26 minutes with two
   Verilator builds and 24 cases), which CI starts beside the engine
   targets.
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
   scan. Two timing fixes of the link depend on yosys behaviour: initial
   values stop yosys from moving registers behind the 8b/10b tables, and an
   extra enable term keeps the twelve per-lane copies of a register apart.
   Yosys fills a memory wrongly when an initial block calls the decode
   functions, so the receive bank's decode ROMs are built from a constant,
   and `make link-rom` compares them with the code table.
10. **Four-state and netlist runs.** Icarus cannot parse the engines'
    assignment patterns, so the four-state run of the RTL did not run, and
    the netlist runs need a netlist that fits.
11. **Test gaps.** The merger's testbench drives only a pair limit of 16, so
    the shorter limits of late engines are covered only by the top-level
    cases. The circle lane was compared cycle by cycle with its previous
    version over every pair offset and drift triple, but that bench is not
    in the repository. The prototype line unit assumes that the space under
    test stays fixed while its candidates are in the unit, and nothing
    checks it. Some test plumbing is written twice: the self-test
    scripts of the engine and the prototype line unit share their run and
    expect steps, and their two Verilator drivers share the vector parsing.
12. **Readings taken where the specification was open** are listed in
    `model/README.rst` (model) and in the run records; among them the
    routing window's 52-cycle drop, which the queue depth makes unreachable,
    and the line solution count, which is counted per listing.

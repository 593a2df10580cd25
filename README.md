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
there. "Passes" means that the named make target passed in the run of
`.ci/run` on a clean checkout with an empty HOME that is named at the end of
this section.

| Item | Status | Figures and source |
|---|---|---|
| Specification, interface, pin plan, review table | written | `make docs-check` passes; design review cases 23 to 32 cover the coincidence engine |
| Bit-exact model and generator | built | `make model-test` and `make model-planted` pass; `make model-vectors` reproduces every committed vector and case |
| Efficiency, variant A (target 0.98) | **missed** | 0.6705 +- 0.0014, fake rate 0.433 (model at `7270218`, 20,000 events, run record "Coincidence engine study"); the earlier engine gave 0.662 |
| Efficiency, variant B (target 0.95) | **missed** | 0.4672 +- 0.0015, fake rate 0.620 (same run); the earlier engine gave 0.468 |
| Link receivers | built | `make link-test` passes (loopback with lane delays, drift, CRC and code errors, a lane back shifted, domain resets); `make link-rom` checks the synthesized decode tables; receive bank out of context 4,666 logic cells against a budget of 4,600 (8,432 before) and 155.8, 155.6 and 147.4 MHz with seeds 1 to 3 against 160 MHz, both **missed** (run record "Link out-of-context timing", section "Receive bank, copies of running", `9504f02`) |
| Link transmitters | built | 2,684 LUT4 sites against 3,000 (5,484 before), 163.4, 163.6 and 163.3 MHz on the link clock (seeds 1 to 3) against 160, met, with 24 DP16KD; `make link-tx-equiv` finds no pin difference from the earlier transmitter (same record, section "Transmitter area", `13237b3`) |
| Hit router, sequencer, transmit record | built | `make core-units` passes against the model; the router keeps its queues' rows in 24 DP16KD and a LUT RAM ring per queue, 7,159 LUT4 sites against 6,000, **missed** (4,848 with 72 DP16KD before), and 124.5, 124.2 and 123.9 MHz (seeds 1 to 3) against 107, met (run record "Core out-of-context timing", section "Router queues out of block RAM", `5af1d94`) |
| Seed store and merger | built | `make store-test` and `make core-merger` pass against the model (pair limits 1 to 24, the 48-examined and 32-accepted limits, missing engines); the store gives each seed its rank in its bucket and the merger finds each member by a compare of bucket and rank instead of walking position masks; the merger takes 13,451 LUT4 sites against about 4,000 and reaches 99.80 MHz placed alone against 107, both **missed** (13,913 sites and 82.05 MHz before); the store of A is 974 sites and 123.3 MHz (heap placer), the store of B 2,147 sites and 107.86 MHz, both over their 900 and 1,900 sites (run record "Seed store and merger of the coincidence engine", section "Third round: ranks at arrival and a lookup by bucket and rank", `0ced885`) |
| Seeding engines | built | `make engine-test` passes: every stored seed and count of the 40 engine files of both variants matches the model, and every result comes 10 cycles after test cycle 39, the specification's limit; `make steps-test`, `make lines-test` and `make store-test` check the three stages against the model; one engine is 29,782 LUT4 sites in A and 58,599 in B (run record "Engine size", `7872990`), against 90,132 for the earlier engine of A; placed alone, the step stage of A takes 9,589 sites and reaches 100.7 MHz against 107 (B 68.8 MHz, run record "Step stage out-of-context size and timing", `ee19f0f`) and the line stage of A 12,038 sites and 67.5 MHz, below the 80 MHz clock (B 59.4 MHz, run record "Line stage of the coincidence engine", `ed4bfec`), all **missed** |
| Top level, clocking, resets | built | `make top-unit` passes (slot timer, link clock start-up from the wrong divider phase); `make top-lint` passes |
| Pin plan | checked | `make pins-check` passes and rejects nine bad plans; I/O skeleton routed with all clocks met (run record "I/O skeleton place and route") |
| Top-level testbench | built | `make tb-ci` passes all 24 cases (15 of variant A, 9 of B) with the coincidence engine: every output frame bit-exact with the model and a latency of 950 bits on every checked event; `make core-engine` passes core_top with the real engines against the model |
| Whole-design size | **does not fit** | variant A synthesized whole at `f158d3a` and packed: 145,214 LUT4 sites (1.73 times the device), 232 DP16KD (1.11 times) and 58,923 flip-flops (0.70 times) (run record "Engine size"); the earlier engine's image was 370,373 sites |
| Full-size place and route, variant A | **not run** | the design does not fit the device |
| Variant B | synthesized, **does not fit** | synthesized whole at `925d526` and packed: 256,182 LUT4 sites (3.06 times the device), 320 DP16KD and 93,947 flip-flops (run record "Engine size"); place and route, bitstreams and the crossing check on a routed design not run |
| SPI register port and register blocks | built, **not connected** | `make regs-test` passes both variants (682 checks each: every register class, refusals, time-outs, a stale acknowledge, a reset-end scan, 10 MHz SPI) and catches 4 planted faults; placed alone the control side reaches 112.6 MHz against 75, the core block 132.3 against 107, and an rx bank 130.9 MHz against 160, **missed** (clock 120); with the SRAM domain 3,702 LUT4 sites in all (run record "Register port and spy copier", `35aa389`) |
| SRAM controller, spy copier and accept queue | built, **not connected** | `make regs-test` runs `tb_sram` (850 fetched words checked against a pipelined SRAM model, no protocol error) and `tb_spy` (records of 6 to 177 words, full queue, late accepts, freeze, mismatch, record number wrap) and catches 4 planted faults; the SRAM domain (register block, copier, controller) placed alone is 1,002 LUT4 sites and 152.5 MHz against 133 (same record, `35aa389`); the pre-buffer, its writer and the accept front end are **not built** |
| Planted faults | caught | `make faults`: 4 rows caught, 2 shown equivalent |

The last such run was at commit `f158d3a` (the branch that brought the
coincidence engine in, before its merge): 21 passed, 0 failed, in 20.5
minutes, with no target listed as a known miss. The commits after it change
run records and documents (`runs/steps-ooc.rst`, `runs/full-size-a.rst`,
`runs/engine-size.rst`, the specification's section on variant B and this
README), and `c140c0f` simplifies the engine top and the sequencer without
a change of behaviour; after it `engine-test`, `core-engine`,
`core-sequencer`, `top-lint`, `docs-check` and the cases `top_A_reset_core`,
`top_A_nominal` and `top_B_dead_lane` passed, and the rest of CI was not
run again. The router's row store (`5af1d94`) and the receive bank's copies of
`running` (`9504f02`) came after that; with both, `core-router`,
`core-sequencer`, `core-merger`, `core-standin`, `core-planted`,
`core-engine`, `core-mutants`, `link-test`, `docs-check` and all 24 cases of
`tb-ci` passed, and the rest of CI was not run.
`make regs-test`, added to CI after that run, passed on its own at
`35aa389` in 13 minutes (three testbenches, both variants, eight planted
faults); the whole of `make test` has not been run with it.

## Known issues

Each item gives the reason. Items 1 to 3 decide what the next round works on.

1. **Efficiency targets missed.** The model gives 0.6705 (A, target 0.98)
   and 0.4672 (B, target 0.95) with the coincidence engine (run record
   "Coincidence engine study"). Four attempts are recorded: the first rules
   (0.516 and 0.340), the revised rules (0.662 and 0.468, best parameter set
   0.723 and 0.496 at sizes that never fitted), both in the run record
   "Model efficiency run", and the coincidence engine. What limits it: the
   merger loses 23% of the tracks of A, 95% of them to fake seeds that share
   one or two axial hits with the track and have the lower cost. Design
   review case 23 shows that with every engine and merger limit lifted A
   reaches only 0.688 and B 0.505, while a merge that took the real seeds
   first would find 92.7% and 87.0%, so the ranking rule, not the budgets,
   caps the efficiency, and even that bound is below the targets.
   Truncation, hit inefficiency and bin overflow take 2.5% of A before the
   engine. Reaching the targets needs a new ranking rule or other detector
   assumptions, and review cases 24 (loss budget per stage), 26 (the merger
   examines 48 seeds, which leaves out seeds in 26% of A's events and 75%
   of B's) and 29 (ties inside a bucket) stay open.
2. **The images do not fit the device.** The coincidence engine of variant A
   is 29,782 LUT4 sites, three times smaller than the earlier 90,132, but
   the whole image is still 1.73 times the device in LUT4 sites (145,214)
   and 1.11 times in block RAM (232 DP16KD) at `f158d3a` (run record
   "Engine size"). Four engines took 119,128 of 143,845 sites at `7872990`. The step stage (9,139 sites) and the line stage
   (13,167 with its windows and units) are three quarters of an engine. An
   engine must come down to about 11,500 sites for the image to fit at 85%,
   which needs line units shared between engines or a step rule that needs
   less state per lane (review case 27). The router now holds its queues' rows in
   24 DP16KD instead of 72, which by count brings the image of `f158d3a` to
   184 DP16KD (not synthesized again), and the transmitter holds its seeds in
   24. The router paid for it with 2,311 more LUT4 sites.
   Variant B is 58,599 sites per engine, because its loads are three times
   A's (review case 25).
3. **No full-size place and route, no routed timing, no bitstream.** While
   the design is larger than the device, nextpnr cannot place it, so no
   clock is known to close on the whole device, the crossing check has not
   run on a routed image, hold is unchecked, the region constraints and the
   shared floorplan of the two images do not exist yet, and no placement
   picture could be made.
4. **Out-of-context timing misses.** The line stage of variant A reaches
   67.5 MHz and that of B 59.4 MHz, below the 80 MHz clock: its six-cycle
   latency, which the result time allows, leaves 10 to 12 ns stages, and the
   worst path runs from the lowest-hit search into the stereo slot store's
   address, where yosys builds a read-during-write bypass that the engine
   never needs (run record "Line stage of the coincidence engine"). The step
   stage reaches 100.7 MHz in A against 107 and 68.8 MHz in B, whose lane
   choice enables over 1,000 flip-flops (run record "Step stage
   out-of-context size and timing"). The link receive bank reaches 155.8, 155.6 and 147.4
   MHz with seeds 1 to 3 against 160 and is 66 logic cells over its budget;
   its worst paths are the decode ROM's output into the symbol registers and
   the hit accept compare (run record "Link out-of-context timing"). The merger reaches 99.80 MHz alone against 107: its worst
   path runs from the per-engine flags through the picks into the next flags,
   and its 13,451 LUT4 sites are more than three times the 4,000 planned, because the
   check stage takes about 5,000 LUT4 and the two compares of bucket and rank
   over 64 queue positions per engine about 5,700 (run record "Seed store and
   merger of the coincidence engine", section "Third round: ranks at arrival
   and a lookup by bucket and rank"). The store of B reaches 107.86 MHz.
5. **Result time without margin.** Every engine reports exactly 10 cycles
   after test cycle 39, the limit of the specification, because the line
   stage ends at a fixed cycle. The merge then has 24 pairs of seeds up to
   core cycle 148, one cycle before its last allowed check.
6. **Top-level testbench allowances.** The checker exempts slots 86 to 119
   of `top_A_reset_machine`, from the first slot after the machine reset to
   the last before the resync, because the board is out of step with the
   lanes until then. The reset cases also let the flags named in each case
   differ in the slots that the reset touches (`tests/tb/README.rst`). A
   frame still being sent when a restart moves the symbol grid is cut, and
   no case covers it. A receive reset during the hit reads lets some hits
   reach the router while the bank is flagged missing, which the model
   cannot reproduce, and no top-level case covers it. The model has no
   engine that misses its merge, so late engine results are covered only by
   the core testbench with the stand-in engine (`make core-standin`). A
   burst of syncs on consecutive machine cycles can reopen the bin space of
   an event under test (review case 28), and no case covers it.
7. **Whole-design synthesis and packing are not in CI.** Synthesis of variant
   A takes 51 minutes on a shared machine, and packing fails on purpose while
   the design exceeds the device. Both are release targets. CI took 20.5
   minutes at `f158d3a`, against an aim of 20. Its longest target is
   `engine-test` (20 minutes, eight Verilator builds of one job each and 40
   vector files).
8. **Register port, SRAM controller and spy copier are not connected, and
   the pre-buffer and accept front end are not built.** The SPI slave, the
   bridge, the register blocks of the core, link RX and SRAM domains, the
   SRAM controller and the spy copier pass `make regs-test`, but
   `seeder_top` still holds `spi_miso` and the SRAM pins idle and ties the
   soft resets off, because connecting them needs the synthesis file list.
   The counters, lane enables, aligned lanes and drift table write port are
   not wired to their units. The pre-buffer in the core, its writer and the
   accept front end in the machine domain do not exist, so no spy record is
   made. The registers, the drift-table writes and the soft resets are
   therefore not reachable from outside, and the SRAM budget is not checked
   against a routed design. A copy abandoned by an SRAM reset is not
   counted. The rx register bank reaches 130.9 MHz placed alone, above its
   120 MHz clock but short of 160 (run record "Register port and spy
   copier"). The bus and acknowledge-data crossings of the bridge need a
   routed delay that no check measures yet.
9. **Link details.** The right receivers and the transmitters share one edge
   clock and divider (run record "I/O skeleton place and route"). The IDDRX2F
   and ODDRX2F latencies and the DELAYF tap direction are assumptions of the
   behavioural models (`sim/primitives/README.rst`), and the transmitter's
   fixed latency at the pins depends on them. The `sync_in` path into the
   slot timer is not registered at the pin, so the assumed 3 ns setup is not
   met by construction. The receiver does not track drift after its delay
   scan, and a bank now scans its lanes together, so a bank reset can take
   about 100 slots in the worst case, the specification's limit (71 in the
   loopback). Two timing fixes of the link depend on yosys behaviour: initial
   values stop yosys from moving registers behind the 8b/10b tables, and an
   extra enable term keeps the twelve per-lane copies of a register apart.
   Yosys fills a memory wrongly when an initial block calls the decode
   functions, so the receive bank's decode ROMs are built from a constant,
   and `make link-rom` compares them with the code table. `make
   link-tx-equiv` reads the earlier transmitter from commit `55e2abd`, and
   `make steps-layer-check` the earlier stereo layer from `10e8a17`, so both
   fail in a checkout without that history.
10. **Four-state and netlist runs.** Icarus cannot parse the engines'
    assignment patterns, so the four-state run of the RTL did not run, and
    the netlist runs need a netlist that fits.
11. **Test gaps.** The engine testbench checks the stored seeds and counts at
    the engine's ports, and the candidates only in the step and line stage
    benches; the drift table write port is not exercised. Nothing checks
    that the space under test stays fixed while candidates are in the line
    stage. The line stage bench is built for engine number 2 only. A seed
    that loses a stereo hit in the merger keeps the slope and z0 bins of
    that hit (review case 32). The router's late drop cannot happen, so its
    counter is never seen to count (review case 31). Test plumbing is
    written more than once: the self-test scripts of the step, line and store
    stages share their run and expect steps, the Verilator drivers of the line
    stage and the engine share their vector parsing, the engine and core
    stand-in engines share their result playback, and the store and merger
    testbenches share their case loading. The line unit keeps carry-save
    adders for three widths as three copies of one function.
12. **Readings taken where the specification was open** are listed in
    `model/README.rst` (model) and in the run records.

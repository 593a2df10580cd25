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
| Efficiency, variant A (target 0.98) | **missed** | 0.6705 +- 0.0014, fake rate 0.433 (model at `7270218`, 20,000 events, run record "Coincidence engine study"); real-first bound 0.9265; the best merge order that keeps one seed per hit gains 2.72 +- 0.11 points in the model (run record "Merge order study", not adopted) |
| Efficiency, variant B (target 0.95) | **missed** | 0.4672 +- 0.0015, fake rate 0.620 (same run); real-first bound 0.8702; the same merge order gains 1.37 +- 0.13 points (same study) |
| Link receivers | built | `make link-test` passes (loopback with lane delays, drift, CRC and code errors, a lane back shifted, domain resets); `make link-rom` checks the synthesized decode tables; receive bank out of context 4,666 logic cells against a budget of 4,600 (8,432 before) and 155.8, 155.6 and 147.4 MHz with seeds 1 to 3 against 160 MHz, both **missed** (run record "Link out-of-context timing", section "Receive bank, copies of running", `9504f02`) |
| Link transmitters | built | 2,684 LUT4 sites against 3,000 (5,484 before), 163.4, 163.6 and 163.3 MHz on the link clock (seeds 1 to 3) against 160, met, with 24 DP16KD; `make link-tx-equiv` finds no pin difference from the earlier transmitter (same record, section "Transmitter area", `13237b3`) |
| Hit router, sequencer, transmit record | built | `make core-units` passes against the model; the router keeps its queues' rows in 24 DP16KD and a LUT RAM ring per queue, 7,159 LUT4 sites against 6,000, **missed** (4,848 with 72 DP16KD before), and 124.5, 124.2 and 123.9 MHz (seeds 1 to 3) against 107, met (run record "Core out-of-context timing", section "Router queues out of block RAM", `5af1d94`) |
| Seed store and merger | built | `make store-test` and `make core-merger` pass against the model (pair limits 1 to 24, the 48-examined and 32-accepted limits, missing engines); the store gives each seed its rank in its bucket and the merger finds each member by a compare of bucket and rank instead of walking position masks; the merger takes 13,451 LUT4 sites against about 4,000 and reaches 99.80 MHz placed alone against 107, both **missed** (13,913 sites and 82.05 MHz before); the store of A is 974 sites and 123.3 MHz (heap placer), the store of B 2,147 sites and 107.86 MHz, both over their 900 and 1,900 sites (run record "Seed store and merger of the coincidence engine", section "Third round: ranks at arrival and a lookup by bucket and rank", `0ced885`) |
| Seeding engines | built | `make engine-test` passes: every stored seed and count of the 40 engine files of both variants matches the model, and every result comes 10 cycles after test cycle 39, the specification's limit; `make steps-test`, `make lines-test` and `make store-test` check the three stages against the model; one engine of A is 26,433 LUT4 sites at `9c94508` (29,782 at `7872990`, 90,132 for the earlier engine) and B about 55,000 (run record "Engine size"); placed alone, the step stage of A reaches 95.0 to 97.7 MHz against 107 and B 77.5 MHz (run record "Step stage out-of-context timing", `cbb9892` and `c6b33bc`), the line stage of A 74.1 MHz and B 64.0 MHz, below the 80 MHz clock (run record "Line stage of the coincidence engine", `c4cc7a4`), all **missed**; the bin layers of A take 3,422 sites (6,206 before) and reach 157.5 to 166.0 MHz (run record "Bin layers of the coincidence engine") |
| Top level, clocking, resets | built | `make top-unit` passes (slot timer, link clock start-up from the wrong divider phase); `make top-lint` passes |
| Pin plan | checked | `make pins-check` passes and rejects nine bad plans; I/O skeleton routed with all clocks met (run record "I/O skeleton place and route") |
| Top-level testbench | built | `make tb-ci` passes all 25 cases (16 of variant A, 9 of B) with the coincidence engine and live SPI and SRAM pins: every output frame bit-exact with the model and a latency of 950 bits on every checked event; `top_A_registers` makes thirteen register accesses over SPI during traffic, with a freeze, an SRAM domain reset and two accepts, and checks the one copy into the SRAM model (run record "Register port and spy copier", `93c74bb`); `make core-engine` passes core_top with the real engines against the model |
| Whole-design size | **does not fit** | variant A synthesized whole at `9c94508` and packed: 134,543 LUT4 sites (1.61 times the device), 184 DP16KD (0.88 times), 55,107 flip-flops (0.66 times) and every RAM-capable slice (2,613 DPR16X4), before the register port and spy were connected (run record "Engine size", section "Second round of reductions"); 145,214 sites at `f158d3a` |
| Full-size place and route, variant A | **not run** | the design does not fit the device |
| Variant B | synthesized, **does not fit** | synthesized whole at `9c94508` and packed: 242,029 LUT4 sites (2.89 times the device), 272 DP16KD and 90,011 flip-flops (same record); place and route, bitstreams and the crossing check on a routed design not run |
| SPI register port and register blocks | built, connected | `make regs-test` passes both variants (682 checks each: every register class, refusals, time-outs, a stale acknowledge, a reset-end scan, 10 MHz SPI) and catches 4 planted faults; the independent bench `make regs-spec`, written from the interface document, passes both variants (8,754 and 8,752 checks) and catches 2 planted faults, after the port was made to refuse an access to a domain whose PLL is unlocked; `seeder_top` connects the SPI pins, soft resets, freeze, lane enables, aligned lanes, board number, 12 core counters and 120 rx counters, and the drift table writes of all four engines; placed alone the control side reaches 112.6 MHz against 75 (run record "Register port and spy copier", `35aa389`); the counters of the rx banks and the core block now take the access's counter through a registered one-hot pick and fold in pipelined stages, so an rx bank reaches 212.4 to 227.8 MHz placed alone (seeds 1 to 3, 131.2 to 134.0 before) against 160 and the core block 169.7 MHz (132.3 before) against 107; in the bring-up image A1 the rx banks' latest register input arrives at 5.70 ns (left) and 5.54 ns (right), against 12.25 and 12.11 before, while the core block's is 16.48 ns against its 12.5 ns period, **missed**; a counter access takes four clock cycles more; `make counters-test` checks both counter forms against a cycle model and catches 4 planted faults (same record, section "Link RX counters on the whole device", `96cb136`); 3,831 LUT4 sites with the SRAM domain, and 718 more for the counter feeds and the accept front end placed alone (`35aa389`, `93c74bb` and `96cb136`) |
| SRAM controller, spy copier and accept queue | built, connected | `make regs-test` runs `tb_sram` (850 fetched words checked against a pipelined SRAM model, no protocol error) and `tb_spy` (records of 6 to 177 words, full queue, late accepts, freeze, mismatch, record number wrap) and catches 4 planted faults; the SRAM domain (register block, copier, controller) placed alone is 1,002 LUT4 sites and 152.5 MHz against 133 (same record, `35aa389`); the accept front end is built and drives the copier, and the SRAM pins drive the SRAM model in the top-level testbench; the pre-buffer and its writer are **not built**, so a copy writes an empty record |
| Planted faults | caught | `make faults`: 4 rows caught, 2 shown equivalent |

The last such run was at commit `8909227`: 24 passed, 0 failed, in 15.3
minutes, with no target listed as a known miss. After it, `a92db5a` turns
the core's count report and drift table write into packed structs without
changing a bit, and `top-lint`, `core-engine` and `tb-ci` (25 cases) passed
on it; the other later commits change the step stage run record and this
README only.

## Known issues

Each item gives the reason. Items 1 to 3 decide what the next round works on.

1. **Efficiency targets missed.** The model gives 0.6705 (A, target 0.98)
   and 0.4672 (B, target 0.95) with the coincidence engine (run record
   "Coincidence engine study"). Four attempts are recorded: the first rules
   (0.516 and 0.340), the revised rules (0.662 and 0.468, best parameter set
   0.723 and 0.496 at sizes that never fitted), both in the run record
   "Model efficiency run", and the coincidence engine. What limits it: the
   merger loses 23% of the tracks of A, 95% of them to fake seeds that share
   one or two axial hits with the track and have the lower cost. A merge
   that took the real seeds first would find 92.65% (A) and 87.02% (B)
   (design review case 23), so even that bound is below the targets. The
   merge order study (run record "Merge order study", model options only)
   found no order that keeps every hit in at most one seed and closes much of
   the gap: the best, a cost from `|R|`, `|E12|` and `|E23|` with weights
   fitted on other events, gains 2.72 +- 0.11 points in A and 1.37 +- 0.13 in
   B. Accepting a seed unless all three axial hits are taken reaches 0.8905
   and 0.7396, but then a hit can be in two output seeds, which the
   requirements rule out, so it was not adopted. Truncation, hit
   inefficiency and bin overflow take 2.5% of A before the engine. Review
   cases 24 (loss budget per stage), 26 (the merger examines 48 seeds) and
   29 (ties inside a bucket) stay open. The targets cannot be met under the
   one-seed-per-hit rule with this event model, and the efficiency definition
   or the rule must be settled with the customer.
2. **The images do not fit the device.** Variant A synthesized whole at
   `9c94508` packs to 134,543 LUT4 sites (1.61 times the device; 145,214 at
   `f158d3a`), 184 DP16KD (0.88 times) and 55,107 flip-flops, and its 2,613
   DPR16X4 fill every slice that can hold distributed RAM (run record
   "Engine size", section "Second round of reductions"). The register port
   and spy, connected after it, add about 4,400 sites by their own runs. One
   engine of A is 26,433 sites (29,782 before): step stage 9,195, line
   windows 5,124, line units 4,903, bin layers 3,422 (6,206 before), line
   queue 2,535. Three rounds of reductions are recorded (the earlier engine at
   4.4 times the device, the coincidence engine at 1.73, and this round of
   unit rework at 1.61). What limits it: at 85% the shell of about 33,000
   sites leaves about 11,000 per engine, and neither the line units, which
   cut three windows at any offset every cycle, nor the step lanes, which
   need look-ahead state for one pair per cycle, come near that by local
   change. Coarser bit arrays cost too much efficiency in the stereo layers
   (6.6 points in A) and save too little in the axial ones (about 2,200 sites
   per engine for 0.1 point, run record "Lean engine rules study"). A fit
   needs other engine rules (review case 27), and no storage can move into
   LUT RAM any more. Variant B packs to 242,029 sites (2.89 times) and 272
   DP16KD at `9c94508`, because its loads are three times A's (review case
   25).
3. **No full-size place and route, no routed timing, no bitstream.** While
   the design is larger than the device, nextpnr cannot place it, so no
   clock is known to close on the whole device, the crossing check has not
   run on a routed image, hold is unchecked, the region constraints and the
   shared floorplan of the two images do not exist yet, and no placement
   picture could be made.
4. **Out-of-context timing misses.** The line stage of variant A reaches
   74.1 MHz and that of B 64.0 MHz, below the 80 MHz clock. The slot stores
   no longer carry yosys's read-during-write bypass, and the worst path now
   runs from the best class's hits through the lowest-hit search and the bin
   sum into the stereo slot store's address, 13.8 to 14.2 ns with 8 to 9 ns of
   logic, so a seventh stage alone would not reach 107 MHz (run record "Line
   stage of the coincidence engine", section "Queue flags and search
   stage"). The step stage reaches 95.0 to 97.7 MHz in A against 107 and
   77.5 MHz in B; its worst paths end in the copied busy flags, mostly
   routing (run record "Step stage out-of-context timing", section "Second
   round"). The merger reaches 99.80 MHz alone against 107, and placed with
   the four stores of A only 54.19 MHz, because the walk state loads in one
   cycle from the stores' per-bucket counts (run record "Seed store and
   merger of the coincidence engine", section "Third round"). The link
   receive bank reaches 155.8, 155.6 and 147.4 MHz with seeds 1 to 3 against
   160 and is 66 logic cells over its budget; its worst paths are the decode
   ROM's output into the symbol registers and the hit accept compare (run
   record "Link out-of-context timing"). The router (124.5 MHz), the stores
   (A 123.3, B 107.9 MHz) and the bin layers meet 107 MHz alone.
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
   A takes 31 to 51 minutes on a shared machine and B 66 to 81, and packing
   fails on purpose while the design exceeds the device. Both are release
   targets. Its longest CI target is `engine-test` (20 minutes, eight
   Verilator builds of one job each and 40 vector files), and the register
   benches (`regs-test`, `regs-spec`) add 8 to 13 minutes each beside it.
8. **No spy record is made, because the pre-buffer and its writer are not
   built.** The register port, the register blocks, the SRAM controller, the
   spy copier and the accept front end are connected in `seeder_top`, but the
   copier reads an empty record, writes its six words and counts a copy
   mismatch. The record wants each lane's hits together, while the receivers
   present one hit slot of five lanes per cycle, so the writer must hold and
   reorder two events' hits and write about three words a cycle beside the
   seed writes of an earlier event. We estimate it at 2,500 to 4,000 LUT4
   sites, against eight DP16KD for the pre-buffer itself, which the copier's
   288-bit rows require (run record "Register port and spy copier", section
   "Integration in the top level"). The flushed-events counter (0x001C)
   counts the event word's flushed bit, which only the transmitters set, so
   it stays at zero. An accept that meets a full accept queue, which needs
   the SRAM domain to stop reading, is lost without a count, and a copy
   abandoned by an SRAM reset is not counted. The drift table writes and the
   soft resets of all domains but the SRAM's are wired but not exercised at
   the top level. The rx register
   banks reach 212.4 to 227.8 MHz placed alone against 160 and keep every
   register input within 5.70 ns in the bring-up image A1, where both link
   clocks are now set by the receive banks and their reset nets and still
   miss 120 MHz (110.90 and 112.21 MHz). In the same run the core register
   block's pending counts get their increments 16.48 ns after the clock,
   against 12.5 ns, most likely from the engines' count registers through
   `core_counts`, which has no register of its own. The crossings of the bridge's bus and data, the lane status flags and
   the accept entries need a routed delay that no check measures, and the
   crossing check has not run on a routed image with them. An rx counter
   loses increments that come closer than 24 link cycles (one per frame is
   72), which a code error on every symbol would exceed, and a bad hit count
   is counted as an event mismatch. The independent register bench
   (`make regs-spec`) cannot see the cycle of a clear at the block's ports,
   so the rule for a clear in the cycle a counter counts is checked only on
   the counter unit, by `make regs-test` in the direct form of the core and
   SRAM blocks and by `make counters-test` in the pipelined form of the rx
   blocks.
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
    testbenches share their case loading. The bin layers no longer accept
    a write in the cycle that opens a space, which the router never sends;
    the layer asserts it, and the layer comparison and line stage benches,
    which drove such writes before, no longer do. The copied enables and busy
    flags of the step stage have no assertion that they equal their
    originals, and the merger's 82 MHz depends on keep attributes that steer
    the mapper. In the netlist run the testbench cannot see the SRAM bus
    enable, so it prints that the SRAM protocol was not checked.
12. **Readings taken where the specification was open** are listed in
    `model/README.rst` (model) and in the run records.

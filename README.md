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
runs of every unit, whole-design synthesis and packing of both variants, the
sign-off place and route, bitstreams from the committed seed, the crossing
check on its routed reports, all testbench cases of both variants and the
netlist runs. The sign-off (`make signoff-A`, `signoff-B`) routes the
committed seed `PNR_SEED` and the three seeds of `SIGNOFF_OTHERS` side by
side with no allow-fail option, stops a route that runs past
`PNR_TIME_LIMIT` seconds (3600) and counts it as failed, reports every clock
and nextpnr's hold violation count of all four, and passes only when every clock and hold are
met on the committed seed and on at least one other
(`scripts/check_signoff.py`, checked on made-up reports by `make
signoff-selftest`).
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
| Link receivers | built | `make link-test` passes (loopback with lane delays, drift, CRC and code errors, a lane back shifted, domain resets; `make link-sync`, both banks with the slot timer and sequencer under 25 bursts of 1 to 130 syncs, every slot that is not cut exact on all 24 lanes); `make link-rom` checks the contents and settings of the instantiated decode ROMs against the code table; receive bank out of context at `0f28443`: 179.15, 177.37 and 179.99 MHz on the link clock with seeds 1 to 3 against 160, met (170.9, 160.5 and 168.4 before the slot-start rework), and 141.78, 146.13 and 154.01 MHz on the core side against 107, met; 4,932 logic cells against a budget of 4,600, **missed** (run record "Link out-of-context timing", section "Receive bank, lane copies and a shorter scan pass"); `make link-ooc` passes at `4234e64`, whose link RTL is that of the two rounds (receive bank 179.15 and transmitters 164.26 MHz on seed 1) |
| Link transmitters | built | `make link-tx-burst` passes (bursts of 1 to 130 syncs, missing records, a core reset: every frame at its bit with its own record or flushed with its own event number, none for a cut slot); `make link-tx-equiv` finds no pin difference from the earlier transmitter; a transmit reset keeps the frame schedule, so a reset that ends inside a burst of syncs sends the frames of the kept slots in flight at their own positions and none for a cut slot, and `make link-tx-reset` checks 50 such cases and a schedule reset on the pins; out of context at `1276c1d`: 164.26, 165.54 and 166.22 MHz on the link clock with seeds 1 to 3 against 160 (163.4, 163.6 and 163.3 before the slot-start rework) and 153.14, 158.50 and 156.05 MHz on the core side against 107, met; 2,943 LUT4 sites against 3,000 with 24 DP16KD (run record "Link out-of-context timing", section "Transmitters after the schedule mend") |
| Hit router, sequencer, transmit record | built | `make core-units` passes against the model; the router keeps its queues' rows in 24 DP16KD and a LUT RAM ring per queue, 7,159 LUT4 sites against 6,000, **missed** (4,848 with 72 DP16KD before), and 124.5, 124.2 and 123.9 MHz (seeds 1 to 3) against 107, met (run record "Core out-of-context timing", section "Router queues out of block RAM", `5af1d94`) |
| Seed store and merger | built | `make store-test` and `make core-merger` pass against the model (pair limits 1 to 24, the 48-examined and 32-accepted limits, missing engines); the merger loads its walk state in two cycles from per-bucket counts that the stores show one cycle before their results, and finds each member by compares of bucket and rank from registers; placed with the four stores of A it reaches 69.69 to 79.42 MHz over six placements (77.71 to 79.42 at `cab5294`, 69.69 to 73.78 at `b7c5a6f`), below the 80 MHz clock, against 107 (54.19 before), and 96.74 to 102.16 MHz alone, both **missed**; the merger takes 14,287 LUT4 sites against about 4,000, **missed** (13,451 before); the store of A is 973 sites and 127.2 MHz (heap placer), the store of B 2,117 sites and 106.80 MHz, both over their 900 and 1,900 sites (run record "Seed store and merger of the coincidence engine", section "Fourth round: a load in two cycles and lookups from registers", `cab5294` and `b7c5a6f`) |
| Seeding engines | built | `make engine-test` passes: every stored seed and count of the 48 engine files of both variants matches the model, among them a hit of every binned layer written in router window cycle 47, the last write before the test phase, and every result comes 11 cycles after test cycle 39 (core cycle 124), the specification's limit; `make steps-test`, `make lines-test` and `make store-test` check the three stages against the model; one engine of A is 26,433 LUT4 sites at `9c94508` (29,782 at `7872990`, 90,132 for the earlier engine) and B about 55,000 (run record "Engine size"); placed alone, the step stage of A, which now adds the axial write in flight to step 0's windows, reaches 107.7, 109.7 and 110.2 MHz with seeds 1 to 3 against 107, met, in 9,409 LUT4 sites (108.1 to 112.8 MHz and 9,109 sites before), and B 90.3, 87.7 and 90.7 MHz in 22,218 sites (88.8 to 92.8 MHz and 21,826 sites before), **missed** (run record "Step stage out-of-context timing", section "Fourth round", `b5709fe`); with a seventh pipeline stage the line stage of A reaches 81.4, 84.9 and 85.0 MHz with seeds 1 to 3 (75.9, 73.5 and 71.2 before) in 13,888 LUT4 sites (13,931 before), and B 74.2, 71.5 and 69.7 MHz (66.3, 68.7 and 67.3 before) in 27,148 sites (26,959 before), against 107, **missed** (run record "Line stage of the coincidence engine", section "Seventh stage", `1f51717`); the bin layers of A take 3,422 sites (6,206 before) and reach 157.5 to 166.0 MHz (run record "Bin layers of the coincidence engine") |
| Top level, clocking, resets | built | `make top-unit` passes (slot timer, link clock start-up from the wrong divider phase); `make top-lint` passes |
| Pin plan | checked | `make pins-check` passes and rejects nine bad plans; I/O skeleton routed with all clocks met (run record "I/O skeleton place and route") |
| Top-level testbench | built | `make tb-ci` passes all 39 cases (23 of variant A, 16 of B, among them a sync at every machine cycle of a slot, bursts of 2 to 20 syncs, a spy copy across a burst, a transmit reset that ends inside a burst, a sync off the symbol grid, hits written in the last router window cycle and the flushed-events count after a core reset) with the coincidence engine and live SPI and SRAM pins: every output frame bit-exact with the model and a latency of 950 bits on every checked event; `top_A_registers` makes thirteen register accesses over SPI during traffic, with a freeze, an SRAM domain reset and two accepts, and checks the one copy into the SRAM model (run record "Register port and spy copier", `93c74bb`); `make core-engine` passes core_top with the real engines against the model |
| Whole-design size | **does not fit** | variant A synthesized whole at `ac2377e` and packed: 145,150 LUT4 sites (1.74 times the device), 10,792 RAM LUTs (1.03 times), 197 DP16KD (0.95 times) and 64,265 flip-flops (0.77 times) (run record "Bring-up image A1 on the whole device"); 139,910 sites at `c33769e`, before the spy writer, and 134,543 at `9c94508`, before the register port (run record "Engine size") |
| Full-size place and route, variant A | **not run** | the design does not fit the device |
| Bring-up image A1 (variant A, engine 0 alone) | routed, **timing fails** | `make signoff-A1` at `abb8edf`: 59,877 logic cells (71%), 30,844 flip-flops, 95 DP16KD; seeds 2 and 4 routed with no hold violation: left link 133.62 and 137.99 MHz met, right link 113.64 and 105.39 against 120, core 46.38 and 43.51 against 80 and SRAM 51.56 and 49.32 against 100 **missed**; seeds 1 and 3 were stopped at the route time limit of 3,600 seconds, so the sign-off check fails; `make crossings-A1 PNR_SEED=2` passes, 977 crossings (run record "Bring-up image A1 on the whole device", section "Spy and transmit reset mends: run at `abb8edf`"); seed 3 of `4efd933` gave 139.16 and 117.38 MHz on the link clocks, and the first runs, at `cbf9926` and `9cdcf36`, are in the same record and in "Crossing check on the bring-up image" |
| Variant B | synthesized, **does not fit** | synthesized whole at `9c94508` and packed: 242,029 LUT4 sites (2.89 times the device), 272 DP16KD and 90,011 flip-flops (same record); place and route, bitstreams and the crossing check on a routed design not run |
| SPI register port and register blocks | built, connected | `make regs-test` passes both variants (682 checks each: every register class, refusals, time-outs, a stale acknowledge, a reset-end scan, 10 MHz SPI) and catches 4 planted faults; the independent bench `make regs-spec`, written from the interface document, passes both variants (8,697 and 8,695 checks) and catches 2 planted faults; the done status is 0x04 and the time-out 0x05, so a line held low or high never reads as done, and `make regs-port-idle` checks accesses while the port is in reset or without clock (26 checks); the counters keep an event's counts through a domain reset until the scan adds them, checked by `make regs-core-reset` (1,201 checks) and `make counters-reset` (all four counter forms); the flushed-events counter (0x001C) counts the frames that the transmitters send flushed, checked by the top-level case `top_A_flush_count`; `seeder_top` connects the SPI pins, soft resets, freeze, lane enables, aligned lanes, board number, 12 core counters and 120 rx counters, and the drift table writes of all four engines; placed alone the control side reaches 112.6 MHz against 75 (run record "Register port and spy copier", `35aa389`); the counters of the rx banks and the core block now take the access's counter through a registered one-hot pick and fold in pipelined stages, so an rx bank reaches 212.4 to 227.8 MHz placed alone (seeds 1 to 3, 131.2 to 134.0 before) against 160 and the core block 169.7 MHz (132.3 before) against 107; in the bring-up image A1 the rx banks' latest register input arrives at 5.70 ns (left) and 5.54 ns (right), against 12.25 and 12.11 before, while the core block's is 16.48 ns against its 12.5 ns period, **missed**; a counter access takes four clock cycles more; `make counters-test` checks both counter forms against a cycle model and catches 4 planted faults (same record, section "Link RX counters on the whole device", `96cb136`); 3,831 LUT4 sites with the SRAM domain, and 718 more for the counter feeds and the accept front end placed alone (`35aa389`, `93c74bb` and `96cb136`) |
| SRAM controller, spy copier, accept queue, pre-buffer and writer | built, connected | the SRAM clock is forwarded inverted, so the interface budget closes with its assumed figures (smallest slack 2.0 ns, read data hold at the FPGA), recomputed from the RTL by `make sram-budget`, and `make sram-timing` runs `seeder_top`'s SRAM pins against an SRAM model that carries the budget's delays with no setup, hold or bus violation and catches three bad boards (run record "SRAM interface timing with a forwarded clock"); `make regs-test` runs `tb_sram` (654 fetches and 5,793 writes through the same delays, no protocol error), `tb_spy` (records of 6 to 177 words, full queue, late accepts, freeze, mismatch, record number wrap) and `tb_spy_writer` (65 records of 6 to 177 words written from the receivers' hits and the transmit record, each equal to the model's record word for word) and catches 8 planted faults; `make regs-spy-abandon` checks that an SRAM reset counts the copy in progress and every waiting accept as refused (76 checks); `top_A_registers` copies the record of one event into the SRAM model and checks all 143 words against the model's record; the pre-buffer slot of an event is the number of full slots before it, modulo 16, so a burst of syncs no longer lets a later record overwrite a copy or an accept find an older record: `make regs-spy-accept` runs the slot timer, the accept front end and the copier through 32 scenarios of bursts and machine resets (the pre-buffer slot of every accept, and a refusal for every accept of a cut slot), and `top_A/B_spy_burst` copy a 140-word record whole across a burst of 12 syncs and refuse an accept of a cut slot; the SRAM domain (register block, copier, controller) placed alone is 1,002 LUT4 sites and 152.5 MHz against 133 (same record, `35aa389`); the writer with the pre-buffer placed alone is 3,963 LUT4 sites, 1,647 flip-flops and 13 DP16KD and reaches 110.89 MHz against 107 on the core clock and 156.10 against 133 on the SRAM clock (run record "Register port and spy copier", section "Spy pre-buffer and writer", `650abb4`) |
| Planted faults | caught | `make faults`: 4 rows caught, 2 shown equivalent |

The last such run was at commit `4234e64`: 37 passed, 0 failed, in 17.8
minutes beside four place-and-route runs, with no target listed as a known
miss. The run at `4efd933`, before the spy and transmit reset mends and the
link units' timing round, passed all 35 targets of that time (17.8
minutes). The commits after `4234e64` change documents and run records only.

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
   `ac2377e` packs to 145,150 LUT4 sites (1.74 times the device), 197 DP16KD
   (0.95 times) and 64,265 flip-flops, and its 10,792 RAM LUTs are 3% more
   than the device's slices that can hold distributed RAM (run record
   "Bring-up image A1 on the whole device"). At `c33769e`, before the spy
   writer, it was 139,910 sites (1.67 times). At `9c94508`, before the
   register port and spy were connected, it was 134,543 sites (1.61 times;
   145,214 at `f158d3a`), with 2,613 DPR16X4 (run record "Engine size",
   section "Second round of reductions"). One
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
3. **No full-size place and route, no bitstream.** While the design is
   larger than the device, nextpnr cannot place it, so no clock is known to
   close on the whole device, and the region constraints and the shared
   floorplan of the two images do not exist yet. The release sign-off
   (`make signoff-A`, `signoff-B`) routes four seeds and fails until they
   meet. The bring-up image A1 (variant A with engine 0 alone) is placed and
   routed instead, to try the flow, the constraints and the shell on the
   device (run record "Bring-up image A1 on the whole device"). `make
   signoff-A1` at `abb8edf` routed seeds 2 and 4, without a hold violation
   in nextpnr's count. Seed 2 meets the left link (133.62 MHz), control and
   machine clocks and misses the right link at 113.64 MHz against 120 (the
   shared reset synchroniser of the right receive domain, 8.24 ns of routing
   to the input registers' reset of the far bank, which keep that reset
   because it must assert without a clock), the core clock at 46.38 against
   80 (an engine's result balance into the merger's walk-state flags, mostly
   routing between the four stores) and the SRAM clock at 51.56 against 100
   (the SRAM register block's counter scan). Seed 4 gives 105.39 MHz on the
   right link, where yosys has merged the right bank's marker tag sample
   with the transmitters' identical one, so the bank's `slot_start` starts
   beside the transmitters and takes 4.50 ns of routing to the far lanes; a
   keep attribute on the bank's samples was not tried. Seeds 1 and 3 were
   stopped at the route time limit with 14,182 and 17,825 arcs unrouted, so
   the check fails; the image's routing congests and the cause is not
   established. Across seeds and small netlist changes the link clocks on
   the image move by 10 to 25 MHz (117.38 and 139.16 MHz on seed 3 of
   `4efd933`, 100.56 and 133.94 at `cbf9926`). The crossing check reads
   nextpnr's detailed net timing and passes on seed 2 of `abb8edf` with 977
   crossings. nextpnr times 72 read-port pins of the transmit seed RAMs
   (ADB3, ADB4 and RSTB of all 24) on the core clock instead of the link
   clock, so those pins are not checked against their own clock (run record
   "Crossing check on the bring-up image"). No ECO scripts or patches exist.
4. **Out-of-context timing misses.** The line stage of variant A reaches
   81.4 to 85.0 MHz with seeds 1 to 3 and that of B 69.7 to 74.2 MHz. A seventh
   pipeline stage now separates the lowest-hit search from the bin sums into
   the slot stores' address, and the worst paths of A run from the first
   partial sums through the predictions' carry-save logic and carry chain
   into the window's coarse steps (11.8 to 12.3 ns), where each start bit
   drives about 190 LUTs per window. In B the choice of the next candidate
   into the first partial sums limits two of the three seeds (14.0 and 14.3
   ns). The schedule has no cycle left for another stage, so a further gain
   needs shallower stages (run record "Line stage of the coincidence engine",
   section "Seventh stage"). The step stage of B reaches 88.8 to 92.8 MHz. Its worst paths
   end in the copied busy flags, which each lane's next state must reach
   across the stage, or in a lane's pair register, and next come the second
   bin's pairs that all eight lanes load (run record "Step stage
   out-of-context timing", section "Third round"). The step stage of A meets
   107 MHz with seeds 1 to 3, by only 0.1 ns with seeds 1 and 2, and its
   worst path, the circle test, starts from the slot stores' outputs in the
   engine, which are not timed out of context. The merger reaches 96.74 to
   102.16 MHz alone against 107, and placed with the four stores of A 69.69
   to 79.42 MHz, below the 80 MHz clock. Its walk state now loads in two
   cycles, and the worst paths with the stores run through the 64-position
   compares of bucket and rank into a store's RAM address, or from a store's
   block RAM, whose data come 5 ns after the clock, into the read stage. A
   merge of the engines' sorted seeds with a bucket and rank table in block
   RAM would remove the compares in variant A but not in B (run record "Seed
   store and merger of the coincidence engine", section "Fourth round"). The
   engine's two outputs that give the per-bucket counts a cycle ahead are
   not yet in the specification's section "Unit interfaces". The link
   receive bank meets 160 MHz with seeds 1 to 3 (177.37 to 179.99 MHz at
   `0f28443`), and its worst paths are now the lane's comma alignment (5.56
   to 5.64 ns, five LUT levels). It is 4,932 logic cells, over its budget of
   4,600; a 5-bit tag in its positions would save about 110 LUT4 by estimate
   but leave a half range of 16 slots, where the cut fill can run 11 slots
   ahead of a status read (run record "Link out-of-context timing", section
   "Receive bank, lane copies and a shorter scan pass"). The transmitters
   meet 160 MHz by only 4.3 to 6.2 MHz, because a seed RAM's data come about
   5 ns after the clock into a fabric register, and the yosys mapping never
   uses the block RAM's output register (same record, section "Transmitters
   after the schedule mend"). The router (124.5 MHz), the store of A (127.2 MHz), the
   bin layers and the step stage of A meet 107 MHz alone, and the store of B
   misses it by 0.2 MHz (106.80).
5. **Result time without margin.** Every engine reports exactly 11 cycles
   after test cycle 39 (core cycle 124), the limit of the specification,
   because the line stage ends at a fixed cycle. The merge starts at core
   cycle 125, the last start at which all 24 pairs of seeds fit, and the line
   stage's done already meets the next event's line start, so the line stage
   cannot take another cycle. The core stand-in engine still reports at core
   cycle 123.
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
   the core testbench with the stand-in engine (`make core-standin`). The
   sync cases cover a sync at every machine cycle of a slot and bursts of 2,
   3, 5 to 7, 12, 15 and 16 syncs at the top level (`top_A/B_sync_long`; 12 and 20 in `top_A/B_spy_burst` and `top_A/B_reset_tx_burst`), and
   bursts of 1 to 130 syncs in the link benches (`make link-sync`, `make
   link-tx-burst`); the top-level testbench holds at most 64 syncs a case,
   which `tests/tb/prep.py` enforces, so no top-level case has a burst
   longer than 20 or covers every length from 5 to 16. Every new timing's
   last sync lies on the upstream's symbol grid except in `sync_realign`.
   After a sync one or two machine cycles into a slot, the cut frame's
   K27.7 lies within the 2-symbol lag budget before frame 0, so the checker
   lets any lane be flagged on that one event (seeds and flags otherwise
   exact). The specification does not yet say which lanes a receiver flags
   there. The router and sequencer were not timed out of context again
   after the slot-start rework. The receive bank's cut fill relies on three
   timing margins that simulation checks but no proof covers: a lane lags
   the slot window by at most one slot, a status arrives at least two
   symbols after the last hit, and the fill finishes before the new slot's
   first hit, by about 3 link cycles in the worst case (two syncs from
   cycle 0). The transmitter's kept-slot queue starts from its
   power-up values and is not cleared by a reset; a stale entry times out
   within 109 core cycles. In the transmit reset cases the checker accepts
   a correct frame for an event whose nominal frame overlaps the reset
   (events 27 and 28 of `top_A/B_reset_tx_burst`) instead of requiring that
   it is absent, and its frame position check leaves out the exempt slots
   and the slots outside a case's first and last event.
7. **Whole-design synthesis and packing are not in CI.** Synthesis of variant
   A takes 31 to 51 minutes on a shared machine and B 66 to 81, and packing
   fails on purpose while the design exceeds the device. Both are release
   targets. CI elaborates both variants in yosys's front end (`make
   synth-elab`, 32 seconds), which refuses some code that the Verilator
   lint accepts, but it does not map them. Its longest CI target is
   `engine-test` (about 8 minutes, eight Verilator builds of one job each
   and 48 vector files), and the register benches (`regs-test`,
   `regs-spec`) add about 4 minutes each beside it.
8. **The spy writer is large, and parts of the spy path are unchecked.** The
   pre-buffer writer with its eight pre-buffer and five hold DP16KD is 3,963
   LUT4 sites placed alone (run record "Register port and spy copier",
   section "Spy pre-buffer and writer"), 1,093 of them to read the 32 seeds
   of the transmit record one word at a time and 815 to capture five lanes a
   cycle, as the router also does, and turn them into the hold RAM's banks. A
   seed port from the merger and a second read port on the receive banks'
   deskew RAMs would remove most of both. A record is finished 9 core cycles
   into the fourth slot after its event, so the accept delay must be at least
   4, its default; with a smaller delay written, a copy can be torn without a
   copy mismatch. The writer reads the transmit record's seeds until core
   cycle 198, while the specification promises them for 40 cycles after core
   cycle 153; a simulation assertion checks that they stay, and the
   specification does not yet say so. The record of an event flushed by a
   core reset or dropped by a restart is never finished, and no test covers
   it, so the flushed bit of every spy record is zero. The flushed-events
   counter (0x001C) counts the flushed frames that the transmitters send
   from their first record after configuration on, so after a later
   `reset_n` the flushed frames of the restart are counted, and a flushed
   frame that a restart then cuts is counted too. The accept front end's
   dual-clock queue (`spy_accept`) loses without a count an accept that
   meets it full, which needs the SRAM domain to stop reading, and the
   accepts in it or arriving while an SRAM or machine reset clears it; the
   copier's own queue and the copy in progress are counted. A copy mismatch
   pulse can be cleared uncounted by an SRAM reset that starts in the next
   cycle, as a refusal could before. The accept delay counts every slot
   start, so an accept made inside a burst of syncs or just after it can
   name a full slot whose record is not finished yet, and that copy is torn
   like one with a delay below 4. A slot whose event a core reset dropped is
   not marked as cut, so an accept that names it copies the older record
   left in its pre-buffer slot without a mismatch (found by the bench of
   `make regs-spy-accept`, which checks only the pre-buffer slot there). The
   new pre-buffer slot count adds nine flip-flops behind `sync_in`, whose
   pin path was not timed again. The drift table writes and the soft resets of all domains
   but the SRAM's are wired but not exercised at the top level. The rx
   register banks reach 212.4 to 227.8 MHz placed alone against 160 and keep
   every register input within 5.70 ns in the bring-up image A1, where both
   link clocks are then set by the receive banks and their reset nets and
   still miss 120 MHz (110.90 and 112.21 MHz, on a tree without the spy
   writer). In the same run the core register block's pending counts get
   their increments 16.48 ns after the clock, against 12.5 ns, most likely
   from the engines' count registers through `core_counts`, which has no
   register of its own. An rx counter loses increments that come closer than
   24 link cycles (one per frame is 72), which a code error on every symbol
   would exceed, and a bad hit count is counted as an event mismatch. The
   independent register bench (`make regs-spec`) cannot see the cycle of a
   clear at the block's ports, so the rule for a clear in the cycle a
   counter counts is checked only on the counter unit, by `make regs-test`
   in the direct form of the SRAM block and by `make counters-test` in the
   pipelined form of the rx and core blocks.
   The SRAM interface budget closes only on its assumed figures: nothing is
   placed at the pins, so it is not known that every output register is
   packed into its I/O cell, the skew between banks 4 and 6 and the
   forwarded clock takes from the 3.5 ns output margin, and the half-cycle
   offset relies on the PLL's 50 % duty cycle. The top-level testbench
   connects its SRAM model without delays, where a word read through the
   read window (0x2011) would be captured wrongly with the inverted clock;
   no top-level case reads the window, and the register benches and `make
   sram-timing` run with the delays. The register benches' SRAM board keeps
   its own copy of the clock forward's settings, so only `make sram-budget`
   and `make sram-timing` see a change of them in `seeder_top`.
9. **Link details.** The right receivers and the transmitters share one edge
   clock and divider (run record "I/O skeleton place and route"). The IDDRX2F
   and ODDRX2F latencies and the DELAYF tap direction are assumptions of the
   behavioural models (`sim/primitives/README.rst`), and the transmitter's
   fixed latency at the pins depends on them. The `sync_in` path into the
   slot timer is not registered at the pin, so the assumed 3 ns setup is not
   met by construction. The receiver does not track drift after its delay
   scan, and a bank now scans its lanes together, so a bank reset can take
   about 100 slots in the worst case, the specification's limit (71 in the
   loopback). Timing fixes of the link depend on yosys behaviour: initial
   values stop yosys from moving registers behind the transmitter's 8b/10b
   tables, a keep attribute on their blocks keeps the twelve per-lane copies
   of a receive bank register apart, and kept nets set LUT boundaries in the
   bank's progress and fill logic, which only the changed paths of the
   placement show. The receive bank's decode ROMs are DP16KD instantiated with
   their contents as INITVAL parameters, because the yosys mapping never uses
   a block RAM's output register, and `make link-rom` compares them with the
   code table. Their INITVAL layout follows yosys's own mapping and has not
   been checked on the device, and their simulation model is a black box to
   synthesis, so `flow/files.f` lists it. `make
   link-tx-equiv` reads the earlier transmitter from commit `55e2abd`, and
   `make steps-layer-check` the earlier stereo layer from `10e8a17`, so both
   fail in a checkout without that history.
10. **Four-state and netlist runs.** Icarus cannot parse the engines'
    assignment patterns, so the four-state run of the RTL did not run, and
    the netlist runs need a netlist that fits. They also take every DP16KD
    from the yosys cell library, where it is an empty black box, so the
    decode ROMs and all block RAM buffers would read nothing there.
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
    testbenches share their case loading, and the link sync bench
    (`tb_link_sync`) repeats the loopback's clock and primitive set-up. The
    accept front end has two overlapping benches, `tb_accept_front` (slot
    timer and front end, with two planted faults of `make regs-test`) and
    `tb_spy_accept` (the same with the copier, `make regs-spy-accept`), and
    the transmit reset bench `tb_link_tx_reset` repeats the set-up of
    `tb_link_tx_burst`; the register benches each keep their own `check`
    task. The bin layers no longer accept
    a write in the cycle that opens a space, which the router never sends;
    the layer asserts it, and the layer comparison and line stage benches,
    which drove such writes before, no longer do. The merger's 82 MHz and the
    step stage's 107 MHz in A depend on keep attributes that steer the
    mapper. In the netlist run the testbench cannot see the SRAM bus
    enable, so it prints that the SRAM protocol was not checked.
12. **Readings taken where the specification was open** are listed in
    `model/README.rst` (model) and in the run records.

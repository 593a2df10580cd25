# Triplet seeder

Two trigger images for a drift-chamber trigger board, built from one
SystemVerilog source for an LFE5U-85F-7 in CABGA554: a beam-constrained
(variant A) and a displaced-track (variant B) triplet seeder. Each image
receives one event of hits every 600 ns on 24 LVDS lanes, finds seeds in four
seeding engines at 80 MHz and sends up to 32 seeds per event on 8 LVDS lanes
a fixed 1979 ns after the event's last hit.

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, the exact seeding algorithm, schedule, clocks and resets |
| `doc/interface.rst` | pins, link protocols, registers, spy record |
| `doc/design_review.rst` | review cases, fixes and covering tests |
| `runs/` | records of the runs that decided something |

## Test command

```
make test
```

runs every check that CI runs (`.ci/run` installs the Python packages it
needs and then calls `make test`). `make full` runs the release set: full
efficiency runs, place and route of both variants on four seeds, and the long
simulations. `build/` holds all outputs and may be a link to a cache folder.

## Status

Status at the commit that carries this README. Figures name their run record.

| Item | Status |
|---|---|
| Specification, interface, review table | written |
| Bit-exact model and efficiency run | in progress |
| RTL: receivers, router, engines, merger, transmitters | in progress |
| Spy buffer, SRAM controller, SPI register port | not built, outputs held idle |
| Top-level testbench | in progress |
| Place and route, variant A and B | not run |

## Known issues

- The spy buffer, SRAM controller and SPI register port are specified but
  not built. Their outputs are driven to idle levels (SRAM deselected, data
  lines released, MISO low).

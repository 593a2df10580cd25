#!/usr/bin/env python3
"""Check the routed I/O skeleton: every I/O cell, DDR register and clock resource is placed and every clock meets its constraint."""

import json
import sys

EXPECTED = {
    "TRELLIS_IO": 113,
    "IOLOGIC": 32,
    "EHXPLLL": 2,
    "ECLKSYNCB": 2,
    "CLKDIVF": 2,
    "ECLKBRIDGECS": 1,
}

# divided clocks of both sides, machine and core clocks
REQUIRED_CLOCKS = ("clk_rx_left", "clk_right", "clk_machine", "clk_core")


def main(path):
    try:
        report = json.load(open(path))
        utilisation = report["utilization"]
        fmax = report["fmax"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read {path}: {error}")
        return 1

    errors = []
    for cell, count in EXPECTED.items():
        used = utilisation.get(cell, {}).get("used")
        if used != count:
            errors.append(f"{cell}: {used} used, expected {count}")
    for clock in REQUIRED_CLOCKS:
        entries = [entry for name, entry in fmax.items() if name.split("$")[-1] == clock]
        if not entries:
            errors.append(f"clock {clock} missing from the report")
        for entry in entries:
            if entry["achieved"] < entry["constraint"]:
                errors.append(f"clock {clock}: {entry['achieved']:.1f} MHz against {entry['constraint']:.1f} MHz")

    for text in errors:
        print(f"ERROR: {text}")
    if errors:
        print(f"FAIL: {len(errors)} problems in {path}")
        return 1
    print(f"PASS: I/O skeleton placed, {utilisation['IOLOGIC']['used']} DDR registers, all clocks met")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))

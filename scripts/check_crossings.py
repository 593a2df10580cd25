#!/usr/bin/env python3
"""List the clock crossings of a routed design from the nextpnr report and check each one."""

import argparse
import json
import re
import sys

# Crossings inside PLL 1, timed against the distance between the launch edge
# and the next capture edge (ns). The link clocks rise with the machine clock
# once the start sequence has finished. The report's path delays leave out
# the clock network, so clock skew and hold are not covered by this check.
WINDOWS = {
    ("posedge clk_machine", "posedge clk_core"): 12.5,
    ("posedge clk_core", "posedge clk_machine"): 12.5,
    ("posedge clk_machine", "posedge clk_rx_left"): 8.33,
    ("posedge clk_machine", "posedge clk_right"): 8.33,
    ("negedge clk_machine", "posedge clk_machine"): 12.5,
    ("negedge clk_core", "posedge clk_machine"): 6.25,
    ("posedge clk_rx_left", "negedge clk_core"): 2.08,
    ("posedge clk_right", "negedge clk_core"): 2.08,
}

# Crossings that are asynchronous by design and must end in a synchroniser
# or in a dual-clock buffer.
ASYNCHRONOUS = [
    (r"clk_core", r"clk_rx_left|clk_right"),
    (r"clk_rx_left|clk_right", r"clk_core"),
    (r"clk_sram|clk_control", r"clk_\w+"),
    (r"clk_\w+", r"clk_sram|clk_control"),
]
SYNCHRONISER = re.compile(r"sync|meta|gray|cdc|fifo|buffer|pointer", re.I)

PORT = "<async>"


def clock_name(text):
    parts = text.split()
    if text == PORT:
        return text
    if len(parts) != 2 or parts[0] not in ("posedge", "negedge"):
        raise ValueError(f"cannot read clock '{text}'")
    return f"{parts[0]} {parts[1].split('$')[-1]}"


def bare(clock):
    return clock.split()[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: cannot read the critical paths of {args.report}: {error}")
        return 1

    errors = []
    crossings = 0
    print(f"{'from':24} {'to':24} {'delay':>7} {'window':>7}  endpoint")
    for entry in paths:
        try:
            source = clock_name(entry["from"])
            target = clock_name(entry["to"])
            delay = sum(float(step["delay"]) for step in entry["path"])
            endpoint = entry["path"][-1]["to"]["cell"]
        except (KeyError, IndexError, TypeError, ValueError) as error:
            errors.append(f"unreadable path entry {entry.get('from')} -> {entry.get('to')}: {error}")
            continue
        if source == target:
            continue

        # pins and asynchronous resets are listed, not checked
        if PORT in (source, target):
            print(f"{source:24} {target:24} {delay:7.3f} {'pin':>7}  {endpoint}")
            continue

        crossings += 1
        window = WINDOWS.get((source, target))
        if window is not None:
            verdict = "" if delay <= window else "  LATE"
            print(f"{source:24} {target:24} {delay:7.3f} {window:7.2f}  {endpoint}{verdict}")
            if delay > window:
                errors.append(f"{source} -> {target}: {delay:.3f} ns against a window of {window} ns")
            continue

        if any(re.fullmatch(a, bare(source)) and re.fullmatch(b, bare(target)) for a, b in ASYNCHRONOUS):
            synchronised = bool(SYNCHRONISER.search(endpoint))
            print(f"{source:24} {target:24} {delay:7.3f} {'async':>7}  {endpoint}"
                  f"{'' if synchronised else '  NOT SYNCHRONISED'}")
            if not synchronised:
                errors.append(f"{source} -> {target}: asynchronous path ends in {endpoint}, not a synchroniser")
            continue

        print(f"{source:24} {target:24} {delay:7.3f} {'?':>7}  {endpoint}  UNCLASSIFIED")
        errors.append(f"{source} -> {target}: crossing with no window and no asynchronous rule")

    if crossings == 0:
        errors.append("the report lists no crossing between two clocks")

    for text in errors:
        print(f"ERROR: {text}")
    if errors:
        print(f"FAIL: {len(errors)} problems in {crossings} crossings")
        return 1
    print(f"PASS: {crossings} crossings within their windows or synchronised")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Sign-off of the routed seeds of one image: every clock and hold met on the committed seed and on one other."""

import argparse
import json
import re
import sys
from pathlib import Path

FORBIDDEN_OPTIONS = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops")
TIME_LIMIT_STATUS = 124
HOLD_LINE = re.compile(r"^Info: (\d+) Hold/min time violations")
FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


class Unreadable(Exception):
    pass


def clock_name(net):
    """The clock's net name without nextpnr's global-net prefix and I/O suffix."""
    return net.removeprefix("$glbnet$").split("$")[0]


def read_seed(folder, clocks):
    """Return (options, exit status, {clock: (achieved, constraint)}, hold violations) of one routed seed."""
    options_file = folder / "options.txt"
    exit_file = folder / "exit.txt"
    log_file = folder / "pnr.log"
    report_file = folder / "report.json"
    for path in (options_file, exit_file):
        if not path.is_file():
            raise Unreadable(f"{path} is missing")

    options = options_file.read_text().split()
    try:
        exit_status = int(exit_file.read_text())
    except ValueError:
        raise Unreadable(f"{exit_file} holds no exit status")
    if exit_status == TIME_LIMIT_STATUS:
        raise Unreadable(f"{folder} was stopped at the route time limit")
    for path in (log_file, report_file):
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
    lines = log_file.read_text(errors="replace").splitlines()
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        raise Unreadable(f"{log_file} does not end normally")

    # the timing report after routing is the last one in the log
    route_end = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not route_end:
        raise Unreadable(f"{log_file} has no finished routing")
    final = lines[route_end[-1]:]
    logged = {}
    for line in final:
        match = FMAX_LINE.match(line)
        if match:
            logged[clock_name(match.group(1))] = float(match.group(2))
    if not logged:
        raise Unreadable(f"{log_file} has no timing report after routing")

    hold = 0
    for line in final:
        match = HOLD_LINE.match(line)
        if match:
            hold += int(match.group(1))
        elif "Hold/min time violation" in line and "violations (showing" not in line:
            hold = max(hold, 1)

    try:
        report = json.loads(report_file.read_text())
        fmax = {clock_name(net): (float(entry["achieved"]), float(entry["constraint"]))
                for net, entry in report["fmax"].items()}
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{report_file}: {error}")

    for clock in clocks:
        if clock not in fmax:
            raise Unreadable(f"{report_file} has no figure for clock {clock}")
    for clock, (achieved, _) in fmax.items():
        if clock in logged and abs(logged[clock] - achieved) > 0.01:
            raise Unreadable(f"{folder}: clock {clock} is {achieved:.2f} MHz in the report and "
                             f"{logged[clock]:.2f} MHz in the log")
    return options, exit_status, fmax, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="one folder per seed, the committed seed first")
    parser.add_argument("--clocks", required=True, help="clocks that must be in every report, separated by spaces")
    parser.add_argument("--others", type=int, default=3, help="number of other seeds required")
    args = parser.parse_args()

    if len(args.folders) != args.others + 1:
        print(f"signoff: {len(args.folders)} seeds given, {args.others + 1} required")
        return 1

    status = 0
    met = []
    print(f"{'seed':<28} {'clock':<14} {'MHz':>8} {'target':>8}  result")
    for folder in args.folders:
        try:
            options, exit_status, fmax, hold = read_seed(folder, args.clocks.split())
        except Unreadable as error:
            print(f"signoff: {error}")
            status = 1
            met.append(False)
            continue

        good = True
        bad_options = [option for option in options if option in FORBIDDEN_OPTIONS]
        if bad_options:
            print(f"{folder}: routed with {' '.join(bad_options)}, not a sign-off run")
            good = False
        if exit_status != 0:
            print(f"{folder}: nextpnr ended with status {exit_status}")
            good = False
        for clock in sorted(fmax):
            achieved, constraint = fmax[clock]
            passed = achieved >= constraint
            good = good and passed
            print(f"{str(folder):<28} {clock:<14} {achieved:8.2f} {constraint:8.2f}  {'met' if passed else 'MISSED'}")
        print(f"{str(folder):<28} {'hold':<14} {hold:8d} {'0':>8}  {'met' if hold == 0 else 'MISSED'}")
        met.append(good and hold == 0)

    committed = met[0]
    others = sum(met[1:])
    print(f"signoff: committed seed {'meets' if committed else 'misses'} timing, "
          f"{others} of {len(met) - 1} other seeds meet it")
    if not committed or others == 0:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

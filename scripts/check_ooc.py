#!/usr/bin/env python3
"""Judge the routed clock figures of out-of-context nextpnr runs against the link targets."""
import argparse
import pathlib
import re
import sys

# MHz; the link clocks run at 120 MHz and are timed against 160 MHz out of
# context, the core side of the units against 107 MHz
TARGETS = {'sclk': 160.0, 'clk_core': 107.0, 'eclk': 320.0}
REQUIRED = ('sclk', 'clk_core')

# nextpnr pads the clock name to the width of the longest one
FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'([^']+)': "
                       r"([0-9]+(?:\.[0-9]+)?) MHz \((PASS|FAIL) at ([0-9]+(?:\.[0-9]+)?) MHz\)$")
ROUTED = 'Info: Routing complete.'
FINISHED = 'Info: Program finished normally.'


def routed_figures(text):
    """Clock -> (achieved, constraint, verdict) from the report after routing, or an error."""
    lines = text.splitlines()
    ends = [number for number, line in enumerate(lines) if line.strip() == ROUTED]
    if not ends:
        return None, 'no "%s" line, the run did not finish routing' % ROUTED
    if not any(line.strip() == FINISHED for line in lines[ends[-1]:]):
        return None, 'no "%s" line after routing' % FINISHED
    figures = {}
    for line in lines[ends[-1] + 1:]:
        if 'Max frequency for clock' not in line:
            continue
        match = FMAX_LINE.match(line.strip())
        if not match:
            return None, 'cannot parse: %s' % line.strip()
        _, clock, achieved, verdict, constraint = match.groups()
        if clock in figures:
            return None, 'clock %s is reported twice after routing' % clock
        figures[clock] = (float(achieved), float(constraint), verdict)
    return figures, None


def judge(unit, text, targets=None, required=None):
    """One (line, passed) per clock of a unit."""
    targets = TARGETS if targets is None else targets
    required = REQUIRED if required is None else required
    figures, error = routed_figures(text)
    if error:
        return [('%s: %s, FAIL' % (unit, error), False)]
    results = []
    for clock in required:
        if clock not in figures:
            results.append(('%s %s: no Max frequency line after routing, FAIL' % (unit, clock), False))
    for clock, (achieved, constraint, verdict) in sorted(figures.items()):
        target = targets.get(clock)
        if target is None:
            results.append(('%s %s: %.2f MHz, no target for this clock, FAIL' % (unit, clock, achieved), False))
            continue
        # nextpnr judges against its own period, so an eased clock file must not pass
        problems = []
        if achieved < target:
            problems.append('below target')
        if constraint < target - 0.05:
            problems.append('constrained at %.2f MHz only' % constraint)
        if verdict != 'PASS':
            problems.append('nextpnr reports FAIL')
        state = 'FAIL (%s)' % ', '.join(problems) if problems else 'pass'
        results.append(('%s %s: %.2f MHz, target %.2f MHz, %s' % (unit, clock, achieved, target, state),
                        not problems))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('runs', nargs='+', metavar='UNIT=LOG', help='unit name and its nextpnr log')
    parser.add_argument('--clock', action='append', default=[], metavar='NAME=MHZ',
                        help='a required clock and its target, in place of the link targets')
    args = parser.parse_args()
    passed = True
    targets, required = None, None
    if args.clock:
        targets = {}
        for item in args.clock:
            name, _, mhz = item.partition('=')
            try:
                targets[name] = float(mhz)
            except ValueError:
                print('check_ooc: %s is not NAME=MHZ, FAIL' % item)
                return 1
        required = tuple(targets)
    for run in args.runs:
        unit, _, path = run.partition('=')
        if not unit or not path:
            print('check_ooc: %s is not UNIT=LOG, FAIL' % run)
            passed = False
            continue
        log = pathlib.Path(path)
        if not log.is_file():
            print('%s: %s is missing, FAIL' % (unit, log))
            passed = False
            continue
        for line, ok in judge(unit, log.read_text(errors='replace'), targets, required):
            print(line)
            passed &= ok
    print('check_ooc: %s' % ('every clock meets its target' if passed else 'a clock misses its target '
                             'or its figure is missing'))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())

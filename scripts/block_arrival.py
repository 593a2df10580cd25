#!/usr/bin/env python3
"""Latest arrival at the register and RAM inputs of named blocks in a routed report."""
import argparse
import json
import sys

# data, enable, reset and RAM write inputs of the ECP5 cells
SEQUENTIAL_PORTS = {'DI', 'M', 'CE', 'LSR', 'WD', 'WRE', 'WAD0', 'WAD1', 'WAD2', 'WAD3'}


def block_inputs(report, prefix):
    rows = []
    for net in report['detailed_net_timings']:
        for endpoint in net['endpoints']:
            if endpoint['port'] in SEQUENTIAL_PORTS and endpoint['cell'].startswith(prefix):
                rows.append((max(endpoint['delay']), endpoint['cell'], endpoint['port'], net['net']))
    return sorted(rows, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('report', help='nextpnr report written with --detailed-timing-report')
    parser.add_argument('prefixes', nargs='+', help='instance path of a block, such as left_registers.')
    parser.add_argument('--lines', type=int, default=4, help='inputs listed per block')
    arguments = parser.parse_args()

    with open(arguments.report) as file:
        report = json.load(file)
    if 'detailed_net_timings' not in report:
        sys.exit(f'{arguments.report}: no detailed net timing, route with --detailed-timing-report')

    for prefix in arguments.prefixes:
        rows = block_inputs(report, prefix)
        if not rows:
            sys.exit(f'{arguments.report}: no register or RAM input under {prefix}')
        print(f'{prefix}: {len(rows)} register and RAM inputs, latest arrival {rows[0][0]:.2f} ns')
        for arrival, cell, port, net in rows[:arguments.lines]:
            print(f'  {arrival:.2f} ns  {cell}.{port}  from net {net}')


if __name__ == '__main__':
    main()

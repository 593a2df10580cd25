#!/usr/bin/env python3
"""Prints the worst path of a nextpnr report, one line per cell."""
import json
import sys

data = json.load(open(sys.argv[1]))
paths = data['critical_paths']
worst = max(paths, key=lambda p: sum(step['delay'] for step in p['path']))
total = 0.0
for step in worst['path']:
    total += step['delay']
    if step['type'] != 'routing':
        print('%6.2f %-8s %s' % (total, step['type'], step['to']['cell'][:110]))

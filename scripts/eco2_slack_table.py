#!/usr/bin/env python3
"""Slack of the ECO 2 endpoints before and after: eco2_slack_table.py OUT START_SLOW START_FAST ECO_SLOW ECO_FAST"""

import sys


def read(path):
    rows = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, value = line.rstrip('\n').split('\t')
            rows[name] = value
    return rows


out, start_slow, start_fast, eco_slow, eco_fast = sys.argv[1:6]
tables = [read(path) for path in (start_slow, eco_slow, start_fast, eco_fast)]
names = sorted(set().union(*[table.keys() for table in tables]))
worst = {}
with open(out, 'w') as handle:
    handle.write('endpoint\tsetup_2.1\tsetup_2.2\thold_2.1\thold_2.2\n')
    for name in names:
        values = [table.get(name, '-') for table in tables]
        handle.write('\t'.join([name] + values) + '\n')
        for label, value in zip(('setup_2.1', 'setup_2.2', 'hold_2.1', 'hold_2.2'), values):
            try:
                number = float(value)
            except ValueError:
                continue
            if label not in worst or number < worst[label][0]:
                worst[label] = (number, name)
for label in ('setup_2.1', 'setup_2.2', 'hold_2.1', 'hold_2.2'):
    if label not in worst:
        print('ERROR: no slack for %s' % label)
        sys.exit(1)
    print('%-10s worst %+.3f ns at %s' % (label, worst[label][0], worst[label][1]))
negative = [label for label in worst if worst[label][0] < 0]
print('%d endpoints; %s' % (len(names), 'negative slack in ' + ', '.join(negative) if negative else 'no negative slack'))
sys.exit(1 if negative else 0)

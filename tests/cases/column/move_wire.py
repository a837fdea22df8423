#!/usr/bin/env python3
"""Write a copy of the column DEF with one M3 wire of the upper instance moved by one track."""

import re
import sys

source, target = sys.argv[1:3]
moved = False
net = None
with open(source) as inputs, open(target, 'w') as outputs:
    for line in inputs:
        if line.startswith('    - '):
            net = line.split()[1]
        if not moved and net and net.startswith('u_upper/') and re.match(r'\s+NEW M3 \( \d+ \d+ \) \( \* \d+ \)\s*$', line):
            x = int(line.split()[3])
            line = line.replace(f'( {x} ', f'( {x + 36} ', 1)
            moved = True
            print(f'moved an M3 wire of {net} by 36 nm: {line.strip()}')
        outputs.write(line)
if not moved:
    sys.exit('no M3 wire of the upper instance found')

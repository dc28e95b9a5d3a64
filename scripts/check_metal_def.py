#!/usr/bin/env python3
import argparse
import sys

from metal_eco import block_name, split_nets

parser = argparse.ArgumentParser(
    description='A metal-only change keeps every line of the base DEF but the wiring and pins of the listed nets.')
parser.add_argument('base')
parser.add_argument('changed')
parser.add_argument('--nets', required=True, help='nets that the change list changes, one a line')
arguments = parser.parse_args()

with open(arguments.nets) as handle:
    listed = {line.strip() for line in handle if line.strip()}
base_before, base_header, base_blocks, base_after = split_nets(open(arguments.base).read())
new_before, new_header, new_blocks, new_after = split_nets(open(arguments.changed).read())

problems = []
if base_before != new_before or base_after != new_after:
    problems.append('the DEF differs outside its NETS section (components, pins, special nets, vias or rows)')
base = {block_name(block): block for block in base_blocks}
new = {block_name(block): block for block in new_blocks}
held = 0
for name, block in new.items():
    if name in listed:
        continue
    if name not in base:
        problems.append(f'net {name} is new and not in the list')
    elif base[name] != block:
        problems.append(f'net {name} differs and is not in the list')
    else:
        held += 1
for name in sorted(set(base) - set(new)):
    problems.append(f'net {name} of the base is missing')
rerouted = sorted(name for name in listed if name in new and base.get(name) != new[name])
for problem in problems[:20]:
    print(problem)
print(f'held nets {held} byte for byte, listed nets {len(listed)}, of which {len(rerouted)} differ from the base')
if problems:
    print(f'FAIL metal DEF: {len(problems)} differences outside the change list')
    sys.exit(1)
print('pass metal DEF: every line outside the listed nets is the base\'s')

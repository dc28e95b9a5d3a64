#!/usr/bin/env python3
import argparse
import re
import sys

from metal_eco import block_connections, block_name, split_nets


def via_section(text):
    match = re.search(r'\nVIAS \d+ ;\n(.*?)END VIAS\n', text, re.S)
    return re.findall(r'    - (\S+) .*?;\n', match.group(1), re.S) if match else [], match


def main():
    parser = argparse.ArgumentParser(description='Put the routed wiring of the changed nets into the patched DEF.')
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True, help='DEF of the routing session')
    parser.add_argument('--nets', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--tech-vias', default='VIA12 VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89 VIA9Pad')
    arguments = parser.parse_args()

    with open(arguments.patched) as handle:
        patched = handle.read()
    with open(arguments.routed) as handle:
        routed = handle.read()
    with open(arguments.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    before, header, blocks, after = split_nets(patched)
    routed_blocks = {block_name(block): block for block in split_nets(routed)[2]}
    index = {block_name(block): number for number, block in enumerate(blocks)}
    known_vias = set(via_section(patched)[0]) | set(arguments.tech_vias.split())
    failed = False
    for net in changed:
        if net not in routed_blocks or net not in index:
            print(f'FAIL metal splice: {net} is missing from a DEF')
            failed = True
            continue
        block = routed_blocks[net]
        if sorted(block_connections(block)) != sorted(block_connections(blocks[index[net]])):
            print(f'FAIL metal splice: {net} has other pins in the routed DEF')
            failed = True
        if '+ ROUTED' not in block:
            print(f'FAIL metal splice: {net} has no wiring in the routed DEF')
            failed = True
        for via in re.findall(r'\)\s+(\S+)(?=\s*(?:\n|;))', block):
            if via not in known_vias and via != ';':
                print(f'FAIL metal splice: {net} uses via {via}, which the patched DEF does not define')
                failed = True
        blocks[index[net]] = block
    if failed:
        sys.exit(1)
    with open(arguments.output, 'w') as handle:
        handle.write(before + header + ''.join(blocks) + after)
    print(f'metal splice: wiring of {len(changed)} nets taken from {arguments.routed}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Apply a metal-only change list to a routed level's netlist and DEF.

Each line of the change list moves one instance pin onto a net. The edited netlist keeps every instance, and the
patched DEF keeps every component and every wire except those of the nets that gain or lose a pin, which are left
unrouted for the router. The changed nets are written one a line, in the order of the DEF.
"""
import argparse
import re
import sys


def read_changes(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f'FAIL metal eco: {path}:{number}: expected instance, pin and net: {line}')
            changes.append(tuple(fields))
    return changes


def verilog_name(name):
    return name[1:] if name.startswith('\\') else name


def def_name(name):
    return verilog_name(name).replace('[', '\\[').replace(']', '\\]')


# NETLIST
INSTANCE = re.compile(r"^( (\S+) (\\\S+\s+|\S+\s+)\()(.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')


def edit_netlist(text, changes, spare_prefix):
    moves = {}
    for instance, pin, net in changes:
        moves.setdefault(verilog_name(instance), {})[pin] = net
    found = {}
    old_nets = {}

    def rewrite(match):
        head, cell, name, body = match.groups()
        name = verilog_name(name.strip())
        if name not in moves:
            return match.group(0)
        found[name] = cell
        pins = CONNECTION.findall(body)
        listed = {pin for pin, _ in pins}
        result = []
        for pin, net in pins:
            if pin in moves[name]:
                old_nets[(name, pin)] = net.strip()
                net = moves[name][pin]
            result.append((pin, net))
        for pin, net in moves[name].items():
            if pin not in listed:
                if not name.startswith(spare_prefix):
                    sys.exit(f'FAIL metal eco: {name}/{pin} is open in the netlist and is not a spare\'s')
                old_nets[(name, pin)] = ''
                result.append((pin, net))
        joined = ',\n    '.join(f'.{pin}({net})' for pin, net in result)
        return f'{head}{joined});\n'

    text = INSTANCE.sub(rewrite, text)
    missing = sorted(set(moves) - set(found))
    if missing:
        sys.exit('FAIL metal eco: not in the netlist: ' + ' '.join(missing))
    declared = set(re.findall(r'^ (?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+);', text, re.M))
    new_nets = sorted({net for _, _, net in changes} - declared)
    declarations = ''.join(f' wire {net};\n' for net in new_nets)
    text = re.sub(r'^( wire \S+;\n)', lambda match: declarations + match.group(1), text, count=1, flags=re.M)
    return text, found, old_nets, new_nets


# DEF
def split_nets(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    header_end = text.index('\n', start + 1) + 1
    body = text[header_end:end + 1]
    blocks = re.findall(r'    - .*?;\n', body, re.S)
    if ''.join(blocks) != body:
        sys.exit('FAIL metal eco: the NETS section of the DEF was not read whole')
    return text[:start + 1], text[start + 1:header_end], blocks, text[end + 1:]


def block_name(block):
    return block.split(None, 2)[1]


def block_connections(block):
    head = block.split('+', 1)[0]
    return re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)


def block_use(block):
    match = re.search(r'\+ USE (\w+)', block)
    return match.group(1) if match else 'SIGNAL'


def patch_def(text, changes):
    before, header, blocks, after = split_nets(text)
    names = [block_name(block) for block in blocks]
    index = {name: number for number, name in enumerate(names)}
    connections = {name: block_connections(block) for name, block in zip(names, blocks)}
    where = {}
    for name, pins in connections.items():
        for instance, pin in pins:
            where[(instance, pin)] = name
    changed = set()
    for instance, pin, net in changes:
        key = (def_name(instance), pin)
        old = where.get(key)
        if old == net:
            sys.exit(f'FAIL metal eco: {instance}/{pin} is on {net} already')
        if old is not None:
            connections[old].remove(key)
            changed.add(old)
        net = def_name(net)
        connections.setdefault(net, []).append(key)
        where[key] = net
        changed.add(net)
    for net in sorted(changed):
        pins = ' '.join(f'( {instance} {pin} )' for instance, pin in connections[net])
        use = block_use(blocks[index[net]]) if net in index else 'SIGNAL'
        block = f'    - {net} {pins} + USE {use} ;\n'
        if net in index:
            blocks[index[net]] = block
        else:
            index[net] = len(blocks)
            names.append(net)
            blocks.append(block)
    header = re.sub(r'NETS \d+', f'NETS {len(blocks)}', header)
    order = [name for name in names if name in changed]
    return before + header + ''.join(blocks) + after, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--changes', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--out-def', required=True)
    parser.add_argument('--out-nets', required=True)
    parser.add_argument('--spare-prefix', default='spare_')
    arguments = parser.parse_args()

    changes = read_changes(arguments.changes)
    with open(arguments.netlist) as handle:
        netlist, cells, old_nets, new_nets = edit_netlist(handle.read(), changes, arguments.spare_prefix)
    with open(arguments.def_file) as handle:
        layout, changed = patch_def(handle.read(), changes)

    for (instance, pin), net in sorted(old_nets.items()):
        print(f'{instance} {pin}: {net or "open"} -> {dict(((verilog_name(i), p), n) for i, p, n in changes)[(instance, pin)]}')
    spares = sorted(name for name in cells if name.startswith(arguments.spare_prefix))
    print(f'spares used {len(spares)}: {" ".join(spares)}')
    print(f'base cells with a changed pin {len(cells) - len(spares)}')
    print(f'new nets {len(new_nets)}, changed nets {len(changed)}')

    with open(arguments.out_netlist, 'w') as handle:
        handle.write(netlist)
    with open(arguments.out_def, 'w') as handle:
        handle.write(layout)
    with open(arguments.out_nets, 'w') as handle:
        handle.write(''.join(f'{net}\n' for net in changed))


if __name__ == '__main__':
    main()

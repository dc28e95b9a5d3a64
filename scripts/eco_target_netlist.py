#!/usr/bin/env python3
"""Target netlist of a functional ECO on the routed top.

The patched RTL is synthesized without scan. This script gives that netlist the scan structure of the routed base:
every register keeps the cell of the base layout, scan flops get their scan enable and scan input from the same
sources as in the base, the lockup latches and the top's scan outputs are carried over, and the new registers are
stitched into the chain with room that passes nearest to their logic. The router then changes the base layout until
every register, block and port gets the signal of this netlist.
"""

import argparse
import json
import re
import sys

CHAIN_LIMIT = 2000
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")


class Failure(Exception):
    pass


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_connections(body):
    connections = {}
    index = 0
    while True:
        start = body.find(".", index)
        if start < 0:
            break
        open_at = body.find("(", start)
        pin = body[start + 1:open_at].strip()
        depth = 0
        for position in range(open_at, len(body)):
            if body[position] == "(":
                depth += 1
            elif body[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        connections[pin] = normal(body[open_at + 1:position])
        index = position + 1
    return connections


SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def normal(name):
    """One spelling for each identifier: an escaped name that needs no escape loses it."""
    name = name.strip()
    if name.startswith("\\"):
        body = name[1:].strip()
        return body if SIMPLE.match(body) else "\\" + body
    return name


def written(name):
    return name + " " if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = strip_comments(open(path).read())
        match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
        if not match:
            raise Failure(f"{path}: no module")
        self.name = match.group(1)
        self.port_list = match.group(2)
        self.declarations = []
        self.instances = {}
        self.order = []
        self.inputs = set()
        self.outputs = set()
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declarations.append(statement)
                if keyword in ("input", "output"):
                    self.add_ports(keyword, statement)
                continue
            if keyword == "assign":
                raise Failure(f"{path}: assign statements are not handled: {statement[:80]}")
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise Failure(f"{path}: unread statement: {statement[:80]}")
            master, name, body = instance.groups()
            name = normal(name)
            self.instances[name] = [master, read_connections(body)]
            self.order.append(name)
        self.index_nets()

    def add_ports(self, direction, statement):
        words = statement.split()[1:]
        width = None
        if words and words[0].startswith("["):
            width = re.match(r"\[(\d+):(\d+)\]", words[0])
            words = words[1:]
        for word in " ".join(words).split(","):
            port = word.strip()
            target = self.inputs if direction == "input" else self.outputs
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{port}[{bit}]")
            else:
                target.add(port)

    def index_nets(self):
        self.drivers = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


# SOURCES IN THE BASE
# A scan input, a latch input or a clock pin is traced back through buffers and inverters to a register, a latch or
# a port. The result carries the count of inversions modulo two.
def trace(netlist, net):
    inversions = 0
    for _ in range(200):
        if net in netlist.inputs:
            return ("port", net, inversions)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise Failure(f"net {net} has no driver")
        name, pin = driver
        master = netlist.master(name)
        if re.match(r"^(BUF|HB|CKBUF)", master):
            net = netlist.pin(name, "A")
        elif re.match(r"^ICG", master):
            net = netlist.pin(name, "CLK")
        elif re.match(r"^(INV|CKINV)", master):
            inversions ^= 1
            net = netlist.pin(name, "A")
        elif re.match(r"^(SDFH|DFFHQN|DFFASRHQN)", master):
            return ("register", name, inversions)
        elif re.match(r"^(DLL|DHL)", master):
            return ("latch", name, inversions)
        else:
            raise Failure(f"net {net} is driven by {master} {name}, which is no buffer, register, latch or port")
    raise Failure(f"net {net}: trace too long")


def clock_domain(netlist, name):
    kind, source, _ = trace(netlist, netlist.pin(name, "CLK"))
    if kind != "port":
        raise Failure(f"{name}: clock from {kind} {source}")
    return source


# CHAINS OF THE BASE
# Each of the top's own scan outputs is traced back, element by element, to its scan input port.
def base_chains(base, chains):
    result = {}
    for chain in chains:
        elements = []
        kind, source, _ = trace(base, base.pin(base.drivers[f"scan_out[{chain}]"][0], "A"))
        while kind != "port":
            elements.append(source)
            pin = "SI" if kind == "register" else "D"
            kind, source, _ = trace(base, base.pin(source, pin))
        if source != f"scan_in[{chain}]":
            raise Failure(f"chain {chain} starts at {source}")
        result[chain] = list(reversed(elements))
    return result


def read_placements(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)), int(match.group(3)))
    return places


def plain(name):
    return name.lstrip("\\").strip()


# TARGET NETLIST
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base, without fill")
    parser.add_argument("--base-def", required=True, help="DEF of the routed base, for the places of the chains")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--chains", default="16 17 18 19", help="the top's own scan chains")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--anchor", required=True, help="base register beside which the new scan flops go")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    places = read_placements(arguments.base_def)

    # Names that pair: the registers of both netlists, the base's lockup latches
    def is_register(master):
        return re.match(r"^(SDFH|DFFHQN|DFFASRHQN)", master) is not None

    base_registers = {name for name, (master, _) in base.instances.items() if is_register(master)}
    new_registers = {name for name, (master, _) in new.instances.items() if is_register(master)}
    latches = [name for name, (master, _) in base.instances.items() if re.match(r"^(DLL|DHL)", master)]
    removed = sorted(base_registers - new_registers)
    added = sorted(new_registers - base_registers)
    if removed:
        raise Failure(f"registers of the base missing in the new netlist: {removed[:10]}")

    used_nets = set()
    for master, connections in new.instances.values():
        used_nets.update(connections.values())
    extra_wires = []
    extra_instances = []
    counter = [0]

    def new_net(source):
        kind, name, inversions = source
        if kind == "port":
            net = name
        elif kind == "register":
            net = new.pin(name, "QN")
            if net is None:
                raise Failure(f"{name} has no QN in the new netlist")
        else:
            net = base.pin(name, "Q")
            if net in used_nets:
                raise Failure(f"latch output {net} is taken in the new netlist")
        if inversions:
            counter[0] += 1
            inverted = f"eco_scan_inverted_{counter[0]}"
            extra_wires.append(inverted)
            extra_instances.append(("INVx1_ASAP7_75t_R", f"eco_scan_inverter_{counter[0]}", {"A": net, "Y": inverted}))
            net = inverted
        return net

    # Registers take the base's cell and scan wiring
    scan_enable = None
    for name in sorted(base_registers):
        base_master = base.master(name)
        connections = new.instances[name][1]
        new.instances[name][0] = base_master
        if base_master.startswith("SDFH"):
            enable = trace(base, base.pin(name, "SE"))
            if enable[0] != "port" or enable[2]:
                raise Failure(f"{name}: scan enable from {enable}")
            scan_enable = enable[1]
            connections["SE"] = enable[1]
            connections["SI"] = new_net(trace(base, base.pin(name, "SI")))

    # Lockup latches, with their clocks at the clock ports
    for name in latches:
        master, connections = base.instances[name]
        clock = trace(base, connections["CLK"])
        if clock[0] != "port":
            raise Failure(f"{name}: clock from {clock}")
        extra_instances.append((master, name, {
            "CLK": new_net(clock),
            "D": new_net(trace(base, connections["D"])),
            "Q": connections["Q"],
        }))
        extra_wires.append(connections["Q"])

    # Scan outputs of the top's chains
    chains = [int(chain) for chain in arguments.chains.split()]
    for chain in chains:
        port = f"scan_out[{chain}]"
        driver = new.drivers.get(port)
        if driver is None or not re.match(r"^BUF", new.master(driver[0])):
            raise Failure(f"{port} is not driven by a buffer in the new netlist")
        base_driver = base.drivers[port][0]
        new.instances[driver[0]][1]["A"] = new_net(trace(base, base.pin(base_driver, "A")))

    # NEW SCAN FLOPS
    # They go into the chain with room whose clk-domain element lies nearest to the anchor, ahead of that element.
    lengths = {}
    chain_of = {}
    ordered = base_chains(base, chains)
    for chain, elements in ordered.items():
        flops = [element for element in elements if element in base_registers]
        lengths[chain] = len(flops)
        for position, element in enumerate(elements):
            chain_of[element] = (chain, position)
    scan_new = [name for name in added if re.match(r"^DFFHQN", new.master(name))]
    other_new = [name for name in added if name not in scan_new]
    anchor = plain(arguments.anchor)
    anchor_name = next((name for name in base_registers if plain(name) == anchor), None)
    if anchor_name is None:
        raise Failure(f"anchor {anchor} is no register of the base")
    anchor_place = places[anchor]
    best = None
    for element, (chain, position) in chain_of.items():
        if lengths[chain] + len(scan_new) > CHAIN_LIMIT or element not in base_registers:
            continue
        previous = trace(base, base.pin(element, "SI"))
        if previous[0] != "register":
            continue
        if clock_domain(base, element) != "clk" or clock_domain(base, previous[1]) != "clk":
            continue
        place = places[plain(element)]
        distance = abs(place[0] - anchor_place[0]) + abs(place[1] - anchor_place[1])
        if best is None or distance < best[0]:
            best = (distance, element, chain, position)
    if scan_new and best is None:
        raise Failure("no chain has room for the new scan flops")

    stitched = []
    if scan_new:
        _, element, chain, position = best
        source = new.instances[element][1]["SI"]
        for name in scan_new:
            connections = new.instances[name][1]
            new.instances[name][0] = arguments.scan_flop
            connections["SE"] = scan_enable
            connections["SI"] = source
            source = connections["QN"]
            stitched.append(name)
        new.instances[element][1]["SI"] = source
        lengths[chain] += len(scan_new)

    # WRITE
    with open(arguments.output, "w") as handle:
        handle.write("// Generated by scripts/eco_target_netlist.py from the patched RTL's netlist and the routed base\n")
        handle.write(f"module {new.name} ({new.port_list});\n")
        for declaration in new.declarations:
            handle.write(f"  {declaration} ;\n")
        for wire in extra_wires:
            handle.write(f"  wire {written(wire)};\n")
        for name in new.order:
            master, connections = new.instances[name]
            pins = ",\n    ".join(f".{pin}({written(net)})" for pin, net in connections.items())
            handle.write(f"  {master} {written(name)} (\n    {pins}\n  );\n")
        for master, name, connections in extra_instances:
            pins = ",\n    ".join(f".{pin}({written(net)})" for pin, net in connections.items())
            handle.write(f"  {master} {written(name)} (\n    {pins}\n  );\n")
        handle.write("endmodule\n")

    summary = {
        "registers_base": len(base_registers),
        "registers_new": len(new_registers),
        "registers_added": [plain(name) for name in added],
        "scan_flops_added": [plain(name) for name in stitched],
        "other_registers_added": [plain(name) for name in other_new],
        "lockup_latches": len(latches),
        "scan_inverters_added": counter[0],
        "chain": best[2] if scan_new else None,
        "inserted_before": plain(best[1]) if scan_new else None,
        "distance_to_anchor_um": best[0] / 1000.0 if scan_new else None,
        "chain_lengths": lengths,
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(json.dumps(summary, indent=1))
    print("TARGET NETLIST PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"TARGET NETLIST FAIL: {failure}")
        sys.exit(1)

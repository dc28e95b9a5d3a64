#!/usr/bin/env python3
"""Count the routed nets that cross the top's north channel, by group, at cuts along the channel."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# CELL KINDS
# Cells that pass one signal on: the flow's repeaters, hold delays and inverters.
PASS_THROUGH = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")


def parse_def(path):
    components = {}
    pins = {}
    nets = {}
    section = None
    current = None
    with open(path) as source:
        text = source.read()
    # A section's END line carries no semicolon.
    text = re.sub(r"^\s*END\s+\w+\s*$", ";END;", text, flags=re.MULTILINE)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head
            words = words[2:]
            if not words:
                continue
            head = words[0]
        if head == "END":
            section = None
            continue
        if section == "COMPONENTS" and head == "-":
            components[words[1]] = words[2]
        elif section == "PINS" and head == "-":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
            pins[words[1]] = direction
        elif section == "NETS":
            if head == "-":
                current = {"name": words[1], "pins": [], "use": "SIGNAL", "segments": []}
                nets[words[1]] = current
                parse_net(words[2:], current)
            elif current is not None:
                parse_net(words, current)
    return components, pins, nets


def parse_net(words, net):
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "(" and layer is None:
            close = words.index(")", index)
            net["pins"].append(tuple(words[index + 1:close]))
            index = close + 1
            continue
        if word == "USE":
            net["use"] = words[index + 1]
            index += 2
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(" and layer is not None:
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if values[0] == "RECT" or len(values) < 2:
                index = close + 1
                continue
            if last is not None:
                net["segments"].append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            index = close + 1
            continue
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--bottom", type=float, required=True, help="channel bottom in um")
    parser.add_argument("--top", type=float, required=True, help="channel top in um")
    parser.add_argument("--cuts", type=float, nargs="+", required=True, help="x of each cut in um")
    parser.add_argument("--tracks", type=int, default=0, help="horizontal tracks across the channel")
    parser.add_argument("--list", default="", help="write every crossing net with its group to this file")
    arguments = parser.parse_args()

    components, pins, nets = parse_def(arguments.def_file)
    if not nets:
        print("FAIL no nets read from", arguments.def_file)
        return 1

    # DRIVERS AND LOADS
    driver_of = {}
    loads_of = defaultdict(list)
    net_of_pin = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            if len(pin) != 2:
                continue
            instance, terminal = pin
            net_of_pin[(instance, terminal)] = name
            if instance == "PIN":
                if pins.get(terminal, "INPUT") == "INPUT":
                    driver_of[name] = pin
                else:
                    loads_of[name].append(pin)
                continue
            master = components.get(instance, "")
            output = terminal in ("Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L") or master == "bct_bank" and \
                re.match(r"(hit|miss|cfg_out|scan_out|fill_ready|lk_ready|credit|done)", terminal)
            if master.startswith(("fakeram", "fakeregfile")):
                output = terminal.startswith("rd_out")
            if output:
                driver_of[name] = pin
            else:
                loads_of[name].append(pin)

    def root(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            driver = driver_of.get(name)
            if driver is None or driver[0] == "PIN":
                return name
            master = components.get(driver[0], "")
            if not PASS_THROUGH.match(master):
                return name
            upstream = net_of_pin.get((driver[0], "A"))
            if upstream is None:
                return name
            name = upstream
        return name

    def endpoints(name):
        found = []
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, terminal in loads_of.get(current, []):
                master = components.get(instance, "")
                if instance != "PIN" and PASS_THROUGH.match(master):
                    output = net_of_pin.get((instance, "Y"))
                    if output:
                        stack.append(output)
                        continue
                found.append((instance, terminal))
        return found

    def group(name):
        net = nets[name]
        top = root(name)
        driver = driver_of.get(top, ("", ""))
        sinks = endpoints(top)
        text = " ".join([top, driver[0], driver[1]] + [f"{i} {t}" for i, t in sinks])
        if net["use"] == "CLOCK" or top.startswith("clknet") or driver[1] == "GCLK" or \
                any(t == "CLK" for _, t in sinks) and all(t in ("CLK", "A") for _, t in sinks):
            return "clock tree"
        if driver == ("PIN", "scan_en") or top == "scan_en":
            return "scan enable"
        if all(t == "SI" or i == "PIN" and t.startswith("scan_out") or t.startswith("scan_in") or
               t == "D" and components.get(i, "").startswith("DLL") for i, t in sinks) and sinks:
            return "scan chain"
        if re.search(r"cfg_|station|chain_", text):
            return "configuration chain"
        if re.search(r"rst|reset|flush|ready|sweep", text, re.IGNORECASE):
            return "reset, flush and ready"
        if re.search(r"u_ring_if", text):
            return "ring interface, other"
        return "other"

    # CROSSINGS
    bottom = arguments.bottom * 1000
    top_edge = arguments.top * 1000
    results = []
    listing = []
    for cut in arguments.cuts:
        x = cut * 1000
        counts = Counter()
        repeated = Counter()
        for name, net in nets.items():
            if net["use"] in ("POWER", "GROUND"):
                continue
            crossing = False
            for layer, x1, y1, x2, y2 in net["segments"]:
                if y1 == y2 and bottom <= y1 <= top_edge and min(x1, x2) < x <= max(x1, x2):
                    crossing = True
                    break
            if not crossing:
                continue
            kind = group(name)
            counts[kind] += 1
            if root(name) != name:
                repeated[kind] += 1
            listing.append(f"{cut:.1f} {kind:28s} {name} root={root(name)}")
        results.append((cut, counts, repeated))

    kinds = sorted({kind for _, counts, _ in results for kind in counts})
    print("cut_um " + " ".join(f"{cut:8.1f}" for cut, _, _ in results))
    for kind in kinds:
        print(f"{kind:28s} " + " ".join(f"{counts[kind]:8d}" for _, counts, _ in results))
    print(f"{'of which behind repeaters':28s} " +
          " ".join(f"{sum(repeated.values()):8d}" for _, _, repeated in results))
    totals = [sum(counts.values()) for _, counts, _ in results]
    print(f"{'total':28s} " + " ".join(f"{total:8d}" for total in totals))
    if arguments.tracks:
        print(f"{'share of tracks':28s} " + " ".join(f"{total / arguments.tracks:8.0%}" for total in totals))
    if arguments.list:
        with open(arguments.list, "w") as sink:
            sink.write("\n".join(listing) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

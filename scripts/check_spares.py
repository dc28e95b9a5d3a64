#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

SPARE_NAME = re.compile(r"^spare_(.+)_(\d+|tiehi|tielo)$")
NOT_DESIGN = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram|fakeregfile)")
ACTIVE_LOW = ("SETN", "RESETN")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SWAPPED = ("E", "W", "FE", "FW")


class Failure(Exception):
    pass


# PLAN
class Plan:
    def __init__(self):
        self.bound = None
        self.groups = {}         # name: (x, y)
        self.cells = []          # (master, count)
        self.ties = []           # master
        self.scans = []          # (group, master, count, chain)

    def kinds(self):
        masters = [master for master, _ in self.cells] + [master for _, master, _, _ in self.scans]
        return list(dict.fromkeys(masters))

    def contents(self, group):
        """The numbered cells of a group by master, and its tie cells by name."""
        numbered = Counter()
        for master, count in self.cells:
            numbered[master] += count
        for name, master, count, _ in self.scans:
            if name == group:
                numbered[master] += count
        ties = {}
        for master in self.ties:
            ties["tiehi" if master.startswith("TIEHI") else "tielo"] = master
        return numbered, ties


def read_plan(path):
    plan = Plan()
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise Failure(f"cannot read plan {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            keyword = fields[0]
            if keyword == "bound" and len(fields) == 2:
                plan.bound = float(fields[1])
            elif keyword == "group" and len(fields) == 4:
                plan.groups[fields[1]] = (float(fields[2]), float(fields[3]))
            elif keyword == "cell" and len(fields) == 3:
                plan.cells.append((fields[1], int(fields[2])))
            elif keyword == "cell" and len(fields) == 4 and fields[3] == "tie" and fields[2] == "1" \
                    and re.match(r"^TIE(HI|LO)", fields[1]):
                plan.ties.append(fields[1])
            elif keyword == "scan" and len(fields) == 5:
                chain = None if fields[4] == "-" else int(fields[4])
                plan.scans.append((fields[1], fields[2], int(fields[3]), chain))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"unparsed line {number} of plan {path}: {line.strip()}")
    if plan.bound is None or not plan.groups or not plan.kinds():
        raise Failure(f"plan {path} lacks a bound, a group or a spare cell")
    if sorted(master[:5] for master in plan.ties) != ["TIEHI", "TIELO"]:
        raise Failure(f"plan {path} must give one TIEHI and one TIELO tie cell")
    for group, master, _, _ in plan.scans:
        if group not in plan.groups:
            raise Failure(f"plan {path} places {master} in group {group}, which it does not define")
    return plan


# LIBRARY
class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.inputs = []
        self.outputs = []
        self.clocks = []


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.readlines()
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error.strerror}")
        master = pin = None
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master = masters[fields[1]] = Master(fields[1])
                pin = None
            elif master is None:
                continue
            elif fields[0] == "SIZE" and pin is None:
                master.size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin, direction = fields[1], None
            elif fields[0] == "DIRECTION" and pin is not None:
                direction = fields[1]
            elif fields[0] == "USE" and pin is not None:
                if fields[1] in ("POWER", "GROUND"):
                    continue
                if direction == "INPUT":
                    master.inputs.append(pin)
                elif direction == "OUTPUT":
                    master.outputs.append(pin)
                if fields[1] == "CLOCK" and direction == "INPUT":
                    master.clocks.append(pin)
            elif fields[0] == "END" and len(fields) == 2:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == master.name:
                    master = None
    return masters


# LAYOUT
class Layout:
    def __init__(self):
        self.units = None
        self.components = {}     # name: (master, x, y, orientation), x and y None when unplaced
        self.pin_nets = {}       # (instance, pin): net
        self.net_pins = {}       # net: [(instance, pin)]


def statements(stream, first):
    """The statements of a DEF section, joined up to their semicolons, until its END line."""
    parts = [first] if first else []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END ") and not parts:
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []


def net_statements(stream):
    """Each net's name and connections. The routing after the first '+' is skipped unread."""
    head, routing = None, False
    for line in stream:
        stripped = line.strip()
        if head is None:
            if stripped.startswith("END NETS"):
                return
            head, routing = [], False
        if not routing:
            text = stripped.rstrip(";")
            plus = re.search(r"(^|\s)\+\s", text + " ")
            if plus:
                text = text[:plus.start()]
                routing = True
            head.append(text)
        if stripped.endswith(";"):
            yield " ".join(head)
            head = None


def read_def(path):
    layout = Layout()
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error.strerror}")
    sections = {}
    with stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS" and len(fields) >= 4:
                layout.units = float(fields[3])
            elif fields[0] == "COMPONENTS":
                sections["COMPONENTS"] = (int(fields[1]), len(layout.components))
                for statement in statements(stream, None):
                    read_component(layout, statement)
                sections["COMPONENTS"] += (len(layout.components),)
            elif fields[0] == "NETS":
                sections["NETS"] = (int(fields[1]), len(layout.net_pins))
                for statement in net_statements(stream):
                    read_net(layout, statement)
                sections["NETS"] += (len(layout.net_pins),)
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            raise Failure(f"no {section} section in {path}")
        declared, before, after = sections[section]
        if after - before != declared:
            raise Failure(f"{path} declares {declared} {section} and holds {after - before}")
    if layout.units is None:
        raise Failure(f"no UNITS line in {path}")
    return layout


def read_component(layout, statement):
    fields = statement.rstrip(";").split()
    if len(fields) < 3 or fields[0] != "-":
        raise Failure(f"unparsed component: {statement[:80]}")
    name, master = fields[1], fields[2]
    x = y = orientation = None
    for index, field in enumerate(fields):
        if field in ("PLACED", "FIXED", "COVER"):
            if fields[index + 1] != "(" or fields[index + 4] != ")":
                raise Failure(f"unparsed placement of {name}: {statement[:80]}")
            x, y = int(fields[index + 2]), int(fields[index + 3])
            orientation = fields[index + 5]
    layout.components[name] = (master, x, y, orientation)


def read_net(layout, statement):
    match = re.match(r"^-\s+(\S+)\s*(.*)$", statement)
    if not match:
        raise Failure(f"unparsed net: {statement[:80]}")
    net, rest = match.groups()
    pins = layout.net_pins.setdefault(net, [])
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
        pins.append((instance, pin))
        layout.pin_nets[(instance, pin)] = net


def centre(layout, masters, name):
    master, x, y, orientation = layout.components[name]
    width, height = masters[master].size
    if orientation in SWAPPED:
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


# CHECKS
def sort_components(layout, masters, blocks):
    design, spares, problems = [], {}, []
    for name, (master, x, _, _) in layout.components.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                problems.append(f"{name} is not named spare_<group>_<n>, _tiehi or _tielo")
                continue
            spares.setdefault(match.group(1), {})[match.group(2)] = name
        elif NOT_DESIGN.match(master) or master in blocks:
            continue
        else:
            design.append(name)
        if master not in masters or masters[master].size is None:
            raise Failure(f"master {master} of {name} is in no LEF read")
        if x is None:
            raise Failure(f"{name} is not placed")
    return design, spares, problems


def check_groups(plan, layout, spares):
    problems = []
    for group in spares:
        if group not in plan.groups:
            problems.append(f"group {group}: not in the plan ({len(spares[group])} cells)")
    for group in plan.groups:
        numbered, ties = plan.contents(group)
        members = spares.get(group, {})
        if not members:
            problems.append(f"group {group}: missing, the plan gives {sum(numbered.values()) + len(ties)} cells")
            continue
        found = Counter(layout.components[name][0] for suffix, name in members.items() if suffix.isdigit())
        for master in sorted(set(found) | set(numbered)):
            if found[master] != numbered[master]:
                problems.append(f"group {group}: {found[master]} {master}, the plan gives {numbered[master]}")
        count = sum(numbered.values())
        if sorted(int(suffix) for suffix in members if suffix.isdigit()) != list(range(count)):
            problems.append(f"group {group}: cells are not numbered 0 to {count - 1}")
        for suffix, master in ties.items():
            name = f"spare_{group}_{suffix}"
            if name not in layout.components:
                problems.append(f"group {group}: no tie cell {name}")
            elif layout.components[name][0] != master:
                problems.append(f"group {group}: {name} is a {layout.components[name][0]}, the plan gives {master}")
    return problems


def output_pins(layout, masters, instance):
    component = layout.components.get(instance)
    master = masters.get(component[0]) if component else None
    return master.outputs if master else []


def clock_source(layout, masters, net):
    """The port that drives a net through buffers and inverters, or None."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        pins = layout.net_pins.get(net, [])
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if ports:
            return ports[0]
        drivers = [instance for instance, pin in pins if pin in output_pins(layout, masters, instance)]
        if len(drivers) != 1 or not CLOCK_BUFFER.match(layout.components[drivers[0]][0]):
            return None
        master = masters[layout.components[drivers[0]][0]]
        net = layout.pin_nets.get((drivers[0], master.inputs[0])) if len(master.inputs) == 1 else None
    return None


def check_ties(layout, masters, spares, clock, used):
    problems, tied = [], 0
    for group, members in spares.items():
        nets = {"tiehi": f"spare_{group}_hi", "tielo": f"spare_{group}_lo"}
        for suffix, net in nets.items():
            drivers = [(instance, pin) for instance, pin in layout.net_pins.get(net, [])
                       if pin in output_pins(layout, masters, instance)]
            tie = f"spare_{group}_{suffix}"
            if len(drivers) != 1 or drivers[0][0] != tie:
                names = ", ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
                problems.append(f"net {net}: driven by {names}, not by {tie} alone")
        for suffix, name in sorted(members.items()):
            if not suffix.isdigit() or name in used:
                continue
            master = masters[layout.components[name][0]]
            faults = []
            for pin in master.inputs:
                net = layout.pin_nets.get((name, pin))
                if pin in master.clocks:
                    if clock_source(layout, masters, net) != clock:
                        faults.append(f"{pin} on {net or 'no net'}, not on the {clock} tree")
                    continue
                wanted = nets["tiehi"] if pin in ACTIVE_LOW else nets["tielo"]
                if net != wanted:
                    faults.append(f"{pin} on {net or 'no net'}, not {wanted}")
            for pin in master.outputs:
                net = layout.pin_nets.get((name, pin))
                if net is not None and len(layout.net_pins[net]) > 1:
                    faults.append(f"{pin} drives {net}")
            if faults:
                problems.append(f"{name} ({master.name}): {'; '.join(faults)}")
            else:
                tied += 1
    return problems, tied


def nearest(point, places):
    x, y = point
    return min((abs(x - other_x) + abs(y - other_y), name) for name, (other_x, other_y) in places)


def check_distances(plan, layout, masters, design, spares, used, used_bound):
    problems = []
    used_kinds = {layout.components[name][0] for name in used}
    points = {name: centre(layout, masters, name) for name in design}
    for kind in plan.kinds():
        places = [(name, centre(layout, masters, name)) for members in spares.values()
                  for suffix, name in members.items()
                  if suffix.isdigit() and layout.components[name][0] == kind and name not in used]
        if not places:
            problems.append(f"kind {kind}: no spare in the layout")
            continue
        worst, cell, spare = -1.0, None, None
        for name, point in points.items():
            distance, closest = nearest(point, places)
            if distance > worst:
                worst, cell, spare = distance, name, closest
        if cell is None:
            print(f"kind {kind}: {len(places)} spares, no design cell")
            continue
        x, y = points[cell]
        bound = plan.bound
        if kind in used_kinds:
            bound = used_bound
        print(f"kind {kind}: {len(places)} spares{' left' if kind in used_kinds else ''}, worst {worst:.2f} um "
              f"from {cell} ({layout.components[cell][0]} at {x:.2f} {y:.2f}) to {spare}, bound {bound:g} um")
        if worst > bound:
            problems.append(f"kind {kind}: {cell} is {worst:.2f} um from the nearest spare, over {bound:g} um")
    return problems


def read_used(paths, layout):
    used = set()
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.readlines()
        except OSError as error:
            raise Failure(f"cannot read change list {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3:
                raise Failure(f"unparsed line {number} of change list {path}: {line.strip()}")
            if SPARE_NAME.match(fields[0]) and not fields[0].endswith(("tiehi", "tielo")):
                if fields[0] not in layout.components:
                    raise Failure(f"{fields[0]} of change list {path} is not in the layout")
                used.add(fields[0])
    return used


def report_left(layout, spares, used):
    for group, members in sorted(spares.items()):
        left = Counter(layout.components[name][0].split("_")[0] for suffix, name in members.items()
                       if suffix.isdigit() and name not in used)
        taken = sorted(name for name in members.values() if name in used)
        text = " ".join(f"{master} {count}" for master, count in sorted(left.items()))
        print(f"group {group}: left {sum(left.values())} ({text}){'; used ' + ' '.join(taken) if taken else ''}")


def report_places(plan, layout, masters, spares):
    farthest, name = 0.0, None
    for group, members in spares.items():
        if group not in plan.groups:
            continue
        planned_x, planned_y = plan.groups[group]
        for member in members.values():
            x, y = centre(layout, masters, member)
            distance = abs(x - planned_x) + abs(y - planned_y)
            if distance > farthest:
                farthest, name = distance, member
    if name:
        print(f"group places: every spare within {farthest:.2f} um of its group's planned place (farthest {name})")


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a layout against its plan.")
    parser.add_argument("def_file", metavar="DEF", help="final layout of the level")
    parser.add_argument("--plan", required=True, help="spare plan of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the standard cells' sizes and pins")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block in the level")
    parser.add_argument("--clock", default="clk", help="clock port whose tree the spare flops hang on")
    parser.add_argument("--used", action="append", default=[], help="change list whose spares are in use")
    parser.add_argument("--used-bound", type=float, help="bound of a kind that a change list has used")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
        for master in plan.kinds() + plan.ties:
            if master not in masters:
                raise Failure(f"master {master} of the plan is in no LEF read")
        print(f"plan {arguments.plan}: bound {plan.bound:g} um, {len(plan.groups)} groups, "
              f"{len(plan.kinds())} kinds")
        design, spares, problems = sort_components(layout, masters, set(arguments.block))
        count = sum(len(members) for members in spares.values())
        print(f"layout {arguments.def_file}: {len(design)} design cells, {count} spares in {len(spares)} groups")
        problems += check_groups(plan, layout, spares)
        used = read_used(arguments.used, layout)
        if arguments.used:
            print(f"used: {len(used)} spares of {' '.join(arguments.used)}: {' '.join(sorted(used))}")
        tie_problems, tied = check_ties(layout, masters, spares, arguments.clock, used)
        problems += tie_problems
        print(f"tie-off: {tied} spare cells tied to their group's tie nets, clocked from the {arguments.clock} tree "
              f"and with open outputs")
        if used and arguments.used_bound is None:
            raise Failure("spares are in use, and no bound is given for the kinds used")
        problems += check_distances(plan, layout, masters, design, spares, used, arguments.used_bound)
        report_places(plan, layout, masters, spares)
        report_left(layout, spares, used)
    except Failure as failure:
        print(f"FAIL spares: {failure}")
        return 1

    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL spares: {len(problems)} problem{'s' if len(problems) > 1 else ''} in {arguments.def_file}")
        return 1
    used_kinds = sorted({layout.components[name][0] for name in used})
    reach = f" ({len(used_kinds)} used kinds within {arguments.used_bound:g} um)" if used else ""
    print(f"PASS spares: {len(plan.kinds())} kinds within {plan.bound:g} um of all {len(design)} design cells{reach}, "
          f"{len(plan.groups)} groups as planned, unused spares tied off")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import bisect
import hashlib
import re
import subprocess
import sys
from pathlib import Path


class Failure(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Failure(f"{path}: unparsed text at character {position}")
            break
        position = match.end()
        if match.group(1) is not None:
            found.append(("string", match.group(1)[1:-1]))
        elif match.group(2) is not None:
            found.append(("punct", match.group(2)))
        elif match.group(3) is not None:
            found.append(("word", match.group(3)))
    return found


def parse_liberty(path):
    items = tokens(Path(path).read_text(), path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(items) or items[index][1] != value:
            raise Failure(f"{path}: expected '{value}' at token {index}")
        index += 1

    while index < len(items):
        kind, value = items[index]
        if value == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced '}}' at token {index}")
            stack.pop()
            index += 1
            if index < len(items) and items[index][1] == ";":
                index += 1
            continue
        if kind == "punct":
            raise Failure(f"{path}: unexpected '{value}' at token {index}")
        name = value
        index += 1
        if index < len(items) and items[index][1] == ":":
            index += 1
            parts = []
            while index < len(items) and items[index][1] != ";":
                parts.append(items[index][1])
                index += 1
            expect(";")
            stack[-1].attributes[name] = " ".join(parts)
            continue
        expect("(")
        args = []
        while index < len(items) and items[index][1] != ")":
            if items[index][1] != ",":
                args.append(items[index][1])
            index += 1
        expect(")")
        if index < len(items) and items[index][1] == "{":
            index += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            if index < len(items) and items[index][1] == ";":
                index += 1
            stack[-1].attributes.setdefault(name, args)
    if len(stack) != 1:
        raise Failure(f"{path}: a group is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} libraries instead of one")
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise Failure(f"{path}: unparsed numbers: {text}")


class Table:
    def __init__(self, group, templates, path):
        name = group.args[0] if group.args else "scalar"
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise Failure(f"{path}: no template {name}")
        self.variables = []
        self.indices = []
        for position in (1, 2):
            variable = template.attributes.get(f"variable_{position}") if template else None
            if variable is None:
                continue
            own = group.attributes.get(f"index_{position}")
            index = own if own is not None else template.attributes.get(f"index_{position}")
            if index is None:
                raise Failure(f"{path}: template {name} has no index_{position}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0], path))
        rows = [numbers(row, path) for row in group.attributes.get("values", [])]
        if not rows:
            raise Failure(f"{path}: a {group.kind} table has no values")
        if len(self.variables) == 2:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise Failure(f"{path}: a {group.kind} table does not fit its template {name}")
        elif len(self.variables) == 1:
            rows = [[value] for value in (rows[0] if len(rows) == 1 else [row[0] for row in rows])]
            if len(rows) != len(self.indices[0]):
                raise Failure(f"{path}: a {group.kind} table does not fit its template {name}")
        self.rows = rows

    def lookup(self, conditions):
        """Linear interpolation between the table's points, and extrapolation from the end ones."""
        def weights(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return at, at + 1, (value - index[at]) / (index[at + 1] - index[at])

        values = []
        outside = False
        for variable, index in zip(self.variables, self.indices):
            if variable not in conditions:
                raise Failure(f"no condition for the table variable {variable}")
            value = conditions[variable]
            outside |= value < index[0] or value > index[-1]
            values.append(weights(index, value))
        if not values:
            return self.rows[0][0], False
        if len(values) == 1:
            low, high, share = values[0]
            return self.rows[low][0] + share * (self.rows[high][0] - self.rows[low][0]), outside
        (row_low, row_high, row_share), (column_low, column_high, column_share) = values

        def along(row):
            return self.rows[row][column_low] + column_share * (self.rows[row][column_high] - self.rows[row][column_low])
        return along(row_low) + row_share * (along(row_high) - along(row_low)), outside


# MODEL ARCS
# Kind of each timing type, with the clock edge it refers to. Clock to output has a late group and an early one,
# and the early one carries an sdf_cond.
CHECK_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
THROUGH_TYPES = {"combinational", "combinational_rise", "combinational_fall"}
# The clock pins' own arcs (insertion delay, pulse width and period) have no port path to compare.
NOT_COMPARED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def model_arcs(path, cell_name, corner, mode):
    library = parse_liberty(path)
    name = f"{cell_name}_{corner}" if mode == "func" else f"{cell_name}_{mode}_{corner}"
    if not library.args or library.args[0] != name:
        raise Failure(f"{path}: library {' '.join(library.args)} is not {name}, the view of {mode} at {corner}")
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise Failure(f"{path}: no cell {cell_name}")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    arcs = {}
    ports = set()
    for pin in pins:
        name = pin.args[0]
        ports.add(name)
        for timing in pin.children("timing"):
            related = timing.attributes.get("related_pin", "").strip('"')
            timing_type = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            if timing_type in CHECK_TYPES:
                kind, clock_edge = CHECK_TYPES[timing_type]
            elif timing_type in EDGE_TYPES:
                kind, clock_edge = ("c2o_min" if early else "c2o_max"), EDGE_TYPES[timing_type]
            elif timing_type in THROUGH_TYPES:
                kind, clock_edge = ("through_min" if early else "through_max"), "rise"
            elif timing_type in NOT_COMPARED:
                continue
            else:
                raise Failure(f"{path}: {name} has a timing type {timing_type} that this check does not know")
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                key = (kind, name, TABLES[table.kind], related, clock_edge)
                if key in arcs:
                    raise Failure(f"{path}: two arcs {' '.join(key)}")
                arcs[key] = Table(table, templates, path)
    return arcs, ports


# PORT GROUPS
# A group is a section of the SDC, under its comment in capitals, that gives ports a delay or an exception. The
# clock pins and the ports held by case analysis are listed apart.
PORT_COMMANDS = re.compile(r"^\s*(set_input_delay|set_output_delay|set_max_delay|set_min_delay|set_false_path|"
                           r"set_multicycle_path)\b")
PORTS = re.compile(r"get_ports\s+(\{[^}]*\}|\S+?)\]")


def sdc_groups(path):
    groups = {}
    clocks = set()
    constants = set()
    section = None
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"^#\s+([A-Z][A-Z0-9 ]+?)(\s*\(.*\))?\s*$", line)
        if heading:
            section = heading.group(1).strip().lower()
            continue
        patterns = [pattern for found in PORTS.findall(line) for pattern in found.strip("{}").split()]
        if not patterns:
            continue
        if line.lstrip().startswith("create_clock"):
            clocks.update(patterns)
        elif line.lstrip().startswith("set_case_analysis"):
            constants.update(patterns)
        elif PORT_COMMANDS.match(line):
            if section is None:
                raise Failure(f"{path}: ports before the first section: {line}")
            groups.setdefault(section, [])
            groups[section] += [pattern for pattern in patterns if pattern not in groups[section]]
    if not groups:
        raise Failure(f"{path}: no section gives a port a delay or an exception")
    return groups, clocks, constants


def port_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))


def group_of(port, groups):
    found = [name for name, patterns in groups.items()
             if any(port_pattern(pattern).fullmatch(port) for pattern in patterns)]
    return found


# FLAT FIGURES
FIELDS = ["corner", "slew_ps", "load_ff", "kind", "port", "edge", "clock", "clock_edge", "value_ps", "check",
          "other_pin"]


def read_flat(path):
    figures = {}
    text = Path(path).read_text().splitlines()
    if not text or not text[0].startswith("# corner"):
        raise Failure(f"{path}: no header line")
    for line in text[1:]:
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            raise Failure(f"{path}: unparsed line: {line}")
        row = dict(zip(FIELDS, fields))
        try:
            point = (float(row["slew_ps"]), float(row["load_ff"]))
            value = float(row["value_ps"])
        except ValueError:
            raise Failure(f"{path}: unparsed line: {line}")
        key = (row["kind"], row["port"], row["edge"], row["clock"], row["clock_edge"])
        if (point, key) in figures:
            raise Failure(f"{path}: two figures for {' '.join(key)}")
        figures[(point, key)] = (value, row["check"], row["other_pin"])
    if not figures:
        raise Failure(f"{path}: no flat figure")
    corners = {line.split("\t")[0] for line in text[1:]}
    if len(corners) != 1:
        raise Failure(f"{path}: figures of the corners {' '.join(sorted(corners))} in one file")
    return corners.pop(), figures


# COMPARISON
# Margin is how much tighter the model is than flat timing: the model less flat for the setup, hold and late clock
# to output, and flat less the model for the early clock to output. A negative margin is a miss.
KINDS = ["setup", "hold", "c2o_max", "c2o_min", "through_max", "through_min"]
KIND_NAMES = {"setup": "setup", "hold": "hold", "c2o_max": "clock to output, max", "c2o_min": "clock to output, min",
              "through_max": "through, max", "through_min": "through, min"}


def margin(kind, model, flat):
    return flat - model if kind in ("c2o_min", "through_min") else model - flat


def compare(corner, arcs, figures, groups, skipped_ports):
    rows = []
    problems = []
    points = sorted({point for point, _ in figures})
    for point in points:
        slew, load = point
        conditions = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                      "input_net_transition": slew, "total_output_net_capacitance": load}
        flat_keys = {key for at, key in figures if at == point}
        for key in sorted(set(arcs) | flat_keys):
            kind, port, edge, clock, clock_edge = key
            if port in skipped_ports:
                problems.append(f"{corner}: {port} is a clock or constant port but has {' '.join(key)}")
                continue
            found = group_of(port, groups)
            if len(found) != 1:
                problems.append(f"{corner}: {port} is in {len(found)} port groups")
                continue
            row = {"corner": corner, "point": point, "group": found[0], "kind": kind, "port": port, "edge": edge,
                   "clock": clock, "clock_edge": clock_edge, "model": None, "flat": None, "margin": None,
                   "outside": False, "other": ""}
            if key in arcs:
                row["model"], row["outside"] = arcs[key].lookup(conditions)
            if key in flat_keys:
                row["flat"], _, row["other"] = figures[(point, key)]
            if row["model"] is not None and row["flat"] is not None:
                row["margin"] = margin(kind, row["model"], row["flat"])
            rows.append(row)
    return rows, problems


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def run_line(layouts):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Failure("cannot read the commit from git")
    state = " with local changes" if changed else ""
    named = ", ".join(f"{Path(path).parent.name}/{Path(path).name} {file_hash(path)}" for path in layouts)
    return f"commit {commit}{state}; files (first 12 digits of their SHA-256): {named}"


def summary(rows, groups, corners):
    """Worst margin of each group, kind, mode and corner, over every point, with the arc that gives it."""
    lines = [f"{'group':<22} {'arc':<22} {'run':<9} {'model_ps':>9} {'flat_ps':>9} {'margin_ps':>9} "
             f"{'arcs':>5}  worst arc"]
    for group in groups:
        for kind in KINDS:
            for corner in corners:
                matched = [row for row in rows if row["group"] == group and row["kind"] == kind
                           and row["corner"] == corner and row["margin"] is not None]
                if not matched:
                    continue
                worst = min(matched, key=lambda row: row["margin"])
                arcs = len({(row["port"], row["edge"], row["clock_edge"]) for row in matched})
                lines.append(f"{group:<22} {KIND_NAMES[kind]:<22} {corner:<9} {worst['model']:9.1f} "
                             f"{worst['flat']:9.1f} {worst['margin']:9.1f} {arcs:5d}  {arc_name(worst)}")
    return lines


def arc_name(row):
    slew, load = row["point"]
    return (f"{row['port']} {row['edge']} from {row['clock']} {row['clock_edge']} "
            f"(slew {slew:g} ps, load {load:g} fF)")


MISSES_SHOWN = 20


def main():
    parser = argparse.ArgumentParser(description="Compares the top's Liberty model with flat timing, port by port.")
    parser.add_argument("--flat", nargs="+", required=True, help="flat figures, one file for each corner")
    parser.add_argument("--model", nargs="+", required=True, help="Liberty model of each corner, in the same order")
    parser.add_argument("--modes", nargs="+", required=True, help="mode of each model, in the same order")
    parser.add_argument("--cell", required=True, help="cell of the model")
    parser.add_argument("--sdc", required=True, help="constraints whose sections give the port groups")
    parser.add_argument("--tolerance", type=float, required=True, help="largest miss in ps that still passes")
    parser.add_argument("--report", required=True, help="file for every arc's figures")
    parser.add_argument("--layouts", nargs="*", default=[], help="files named in the report's first line")
    arguments = parser.parse_args()

    try:
        if not len(arguments.flat) == len(arguments.model) == len(arguments.modes):
            raise Failure("give one model and one mode for each file of flat figures")
        groups, clocks, constants = sdc_groups(arguments.sdc)
        skipped = set()
        rows = []
        problems = []
        corners = []
        for flat_path, model_path, mode in zip(arguments.flat, arguments.model, arguments.modes):
            corner, figures = read_flat(flat_path)
            arcs, ports = model_arcs(model_path, arguments.cell, corner, mode)
            corner = f"{mode} {corner}"
            corners.append(corner)
            skipped = {port for port in ports if any(port_pattern(pattern).fullmatch(port)
                                                     for pattern in clocks | constants)}
            found, trouble = compare(corner, arcs, figures, groups, skipped)
            rows += found
            problems += trouble
            for port in sorted(ports):
                if port not in skipped and len(group_of(port, groups)) != 1:
                    problems.append(f"{corner}: model port {port} is in no single port group")
        header = run_line(arguments.layouts + arguments.model)
    except (Failure, OSError) as failure:
        print(f"FAIL model vs flat: {failure}")
        return 1

    # VERDICT
    misses = sorted((row for row in rows if row["margin"] is not None and row["margin"] < 0),
                    key=lambda row: row["margin"])
    no_arc = [row for row in rows if row["model"] is None]
    no_flat = [row for row in rows if row["flat"] is None]
    outside = [row for row in rows if row["outside"]]
    beyond = [row for row in misses if -row["margin"] > arguments.tolerance]
    unmatched = [f"{group} at {corner}" for corner in corners for group in groups
                 if not any(row["group"] == group and row["corner"] == corner and row["margin"] is not None
                            for row in rows)]

    lines = [f"model vs flat timing; {header}",
             f"groups from {arguments.sdc}: " + "; ".join(f"{name} ({' '.join(patterns)})"
                                                           for name, patterns in groups.items()),
             f"not compared: clock pins {' '.join(sorted(clocks))}, constant {' '.join(sorted(constants))}",
             f"tolerance {arguments.tolerance:g} ps; margin is the model less flat (early clock to output: flat "
             f"less the model); a negative margin is a miss", ""]
    lines += summary(rows, list(groups), corners)
    lines += ["", f"misses: {len(misses)}, of which {len(beyond)} beyond the tolerance"]
    lines += [f"MISS {row['corner']} {row['group']} {KIND_NAMES[row['kind']]}: {arc_name(row)} model "
              f"{row['model']:.1f} flat {row['flat']:.1f} looser by {-row['margin']:.1f} ps ({row['other']})"
              for row in misses]
    lines += ["", f"flat paths with no model arc: {len(no_arc)}"]
    lines += [f"MISS {row['corner']} {row['group']} {KIND_NAMES[row['kind']]}: {arc_name(row)} flat "
              f"{row['flat']:.1f}, no arc ({row['other']})" for row in no_arc]
    lines += ["", f"model arcs with no flat path: {len(no_flat)}"]
    lines += [f"  {row['corner']} {row['group']} {KIND_NAMES[row['kind']]}: {arc_name(row)} model "
              f"{row['model']:.1f}" for row in no_flat]
    lines += ["", f"arcs read outside their table: {len(outside)}"]
    lines += [f"  {row['corner']} {arc_name(row)}" for row in outside]
    lines += ["", f"problems: {len(problems)}"] + [f"  {problem}" for problem in problems]
    lines += ["", "every arc: mode corner group kind port edge clock clock_edge slew load model flat margin other"]
    for row in rows:
        text = [row["corner"], row["group"].replace(" ", "_"), row["kind"], row["port"], row["edge"], row["clock"],
                row["clock_edge"], f"{row['point'][0]:g}", f"{row['point'][1]:g}"]
        text += ["-" if row[field] is None else f"{row[field]:.2f}" for field in ("model", "flat", "margin")]
        lines.append(" ".join(text + [row["other"] or "-"]))
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    shown = MISSES_SHOWN
    for line in lines[:lines.index("every arc: mode corner group kind port edge clock clock_edge slew load model "
                                   "flat margin other")]:
        if line.startswith("MISS") and "no arc" not in line:
            shown -= 1
            if shown == 0:
                print(f"  ... {len(misses) - MISSES_SHOWN + 1} more misses in {arguments.report}")
            if shown <= 0:
                continue
        print(line)

    failed = []
    if beyond:
        failed.append(f"{len(beyond)} arcs looser than flat timing by more than {arguments.tolerance:g} ps, worst "
                      f"{-beyond[0]['margin']:.1f} ps at {arc_name(beyond[0])}")
    if no_arc:
        failed.append(f"{len(no_arc)} flat paths have no model arc")
    if unmatched:
        failed.append(f"no arc matched in the groups {', '.join(unmatched)}")
    if outside:
        failed.append(f"{len(outside)} arcs read outside their table")
    if problems:
        failed.append(f"{len(problems)} problems")
    if failed:
        print(f"FAIL model vs flat: {'; '.join(failed)}; see {arguments.report}")
        return 1
    print(f"PASS model vs flat: {len(rows)} arcs, {len(misses)} misses within {arguments.tolerance:g} ps; "
          f"see {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

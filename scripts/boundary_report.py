#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_budgets import GROUPS, UNBUDGETED, file_hash  # noqa: E402


class Failure(Exception):
    pass


CORNERS = ("SS", "FF")
# Setup at the slow corner, hold at the slow and the fast one, as the budget check judges them.
CHECKS = [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]
SKEW_GROUPS = ("descriptor", "backend")

HEADER = """\
Boundary report of the bank crossings of {top}
{run}

Every figure is in ps or um. Places and routed wires are read from the top's final DEF, times from its parasitics
with the bank's Liberty view of the corner, under the top's functional constraints with the clock tree built and
their derates (early {early:g}, late {late:g}). Setup is timed at SS, hold at SS and FF. scan_en is held at 0 in
this mode, has no path and is left out. A bank pin's far ends are the registers, clock gates, memories and ports of
the top, and the pins of other banks, that launch its data (input) or capture it (output). Each far end is timed
from a clock pin: its own clock input, the register that the constraints count a port's delays from, or the other
bank's clk pin.

Worst paths. For each bank, port group, direction and check, the pin with the worst time at the pin (the latest
arrival at an input or the earliest required time at an output for setup, the reverse for hold), read as the budget
check reads the top, and the timer's worst path through that pin at that edge. The budget check also charges the
top for the load and edge at each pin, so its worst pin of a group can differ from this one by a few ps.
  pin        the bank pin and its edge (r or f)
  at pin     arrival (input) or required time (output) at the pin, from the edge at the clk port
  far end    kind and name of the far end of the path
  cells      cells of the top between the far end and the pin
  data       data delay: launch clock pin of the far end to the bank pin (input), bank pin to the capture pin of
             the far end (output); from the first pin where the far end is a port or another bank
  far clk    clock arrival at the far end's clock pin on the side the check takes (launch late and capture early
             for setup, the reverse for hold)
  bank clk   the top's clock arrival at the bank's clk pin on the bank's side of the same check
  offset     far clk less bank clk
  routed     routed length of the path's nets, each net whole with its other branches
  direct     Manhattan length from each driver pin to its load pin on the path, summed
  slack      the path's slack in this timing, with reconvergence credit

Distances. For each bank, group and direction, the far end farthest from the group's pins.
  um         Manhattan distance from the far end (cell centre, port or pin) to the bank pin
  far ends   number of distinct far ends of the group's pins

Clock. For each bank, group and corner, the last pin that the top's clock path to the bank's clk pin shares with the
clock path to each far end (the branch). The bank side is the top's clock from the branch to the clk pin plus the
bank's own insertion, read from the clock-tree tables of its view at the top's slew at the pin and derated as the top
derates the view. The far side is the top's clock from the branch to the far end's clock pin, plus that bank's
insertion where the far end is another bank. Both are given early and late, as timed.
  branch     branch cell of the far end with the largest derate cost (setup at SS, hold at FF), and the number of
             distinct branches of the group
  bank e/l   bank side, early and late, of that far end
  far min    least early far side over the group's far ends
  far max    greatest late far side over the group's far ends
  setup      derate cost on setup: what the derates add to the launching side late and take from the capturing
             side early, the greatest over the group's far ends; with derates of 0.95 and 1.05 this is 5% of the
             two unshared parts without derates
  hold       derate cost on hold: the same with the launching side early and the capturing side late

Skew. For the descriptor and backend groups, the clock arrival at the top's capture register less the clock arrival
at the bank's launch register, over every such pair of each of the group's pins. The bank's launch registers and
their insertion come from the bank's own netlist and parasitics, timed alone from an ideal edge at its clk pin, then
moved to the top's slew at the pin by its view's clock-tree tables and derated as the top derates the view. A
positive skew gives setup time and takes hold time. No reconvergence credit is given.
  setup      capture early less launch late, least and greatest
  hold       capture late less launch early, least and greatest
  pairs      launch and capture register pairs counted

Paths. The cells of each worst path from launch to capture with their places (cell centre), then its nets.
"""


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: unparsed line: {line}")


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# SESSION RECORDS

def read_top(path):
    top = {"banks": {}, "pins": {}, "figures": {}, "ends": {}, "paths": {}, "cells": {}, "nets": {},
           "branches": {}, "clocks": {}, "derate": {}}
    for line in read_lines(path):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        kind, rest = fields[0], fields[1:]
        values = lambda start: [number(text, path, line) for text in rest[start:]]
        if kind == "period" and len(rest) == 1:
            top["period"] = values(0)[0]
        elif kind == "derate" and len(rest) == 2 and rest[0] in ("early", "late"):
            top["derate"][rest[0]] = values(1)[0]
        elif kind == "bank" and len(rest) == 7:
            top["banks"][rest[0]] = dict(zip(("x", "y", "width", "height", "slew_min", "slew_max"), values(1)))
        elif kind == "pin" and len(rest) == 6 and rest[2] in ("in", "out"):
            x, y = values(4)
            top["pins"][(rest[0], rest[1])] = {"direction": rest[2], "group": rest[3], "x": x, "y": y}
        elif kind == "figure" and len(rest) == 5 and rest[2] in ("setup", "hold"):
            top["figures"][tuple(rest[:4])] = values(4)[0]
        elif kind == "end" and len(rest) == 8:
            x, y, distance = values(5)
            top["ends"].setdefault((rest[0], rest[1]), []).append(
                {"kind": rest[2], "name": rest[3], "clock": rest[4], "x": x, "y": y, "distance": distance})
        elif kind == "path" and len(rest) == 13 and rest[2] in ("in", "out"):
            slack, at_pin, required, delay = values(9)
            top["paths"][tuple(rest[:4])] = {"pin": rest[4], "edge": rest[5], "kind": rest[6], "far": rest[7],
                                             "clock": rest[8], "slack": slack, "arrival": at_pin,
                                             "required": required, "delay": delay}
        elif kind == "cell" and len(rest) == 9:
            x, y = values(7)
            top["cells"].setdefault(tuple(rest[:4]), []).append({"name": rest[5], "master": rest[6], "x": x, "y": y})
        elif kind == "net" and len(rest) == 7:
            routed, direct = values(5)
            top["nets"].setdefault(tuple(rest[:4]), []).append({"name": rest[4], "routed": routed,
                                                                 "direct": direct})
        elif kind == "branch" and len(rest) == 3:
            top["branches"][(rest[0], rest[1])] = rest[2]
        elif kind == "clock" and len(rest) == 5:
            early, late, early_nominal, late_nominal = values(1)
            top["clocks"][rest[0]] = {"derated": (early, late), "nominal": (early_nominal, late_nominal)}
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    if "period" not in top:
        raise Failure(f"{path} has no period line, so its session did not finish")
    for side in ("early", "late"):
        if side not in top["derate"]:
            raise Failure(f"{path} has no {side} derate")
    return top


def read_bank(path):
    launches = {}
    for line in read_lines(path):
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "launch" and len(fields) == 7:
            early, late, early_nominal, late_nominal = (number(text, path, line) for text in fields[3:])
            launches.setdefault(fields[1], []).append({"register": fields[2], "derated": (early, late),
                                                      "nominal": (early_nominal, late_nominal)})
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    if not launches:
        raise Failure(f"{path} lists no launch register, so its session did not finish")
    return launches


# BANK VIEW
# The view's pins, and its clock-tree tables at the clock pin: the earliest and the latest insertion of the bank's
# tree, against the transition at the pin.

def braced(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise Failure("unbalanced braces")


def read_view(path, clock):
    text = "\n".join(read_lines(path))
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*(\w+)', text):
        pins[match.group(1)] = "in" if match.group(2) == "input" else "out"
    start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(clock), text)
    if not start:
        raise Failure(f"{path} has no pin {clock}")
    group = braced(text, start.start())
    tables = {}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", group):
        body = braced(group, timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"', body)
        if not rise:
            raise Failure(f"{path}: {kind.group(1)} of {clock} has no cell_rise table")
        template = re.search(r"lu_table_template\s*\(\s*%s\s*\)\s*\{[^}]*index_1\s*\(\s*\"([^\"]*)\"" %
                             re.escape(rise.group(1)), text)
        if not template:
            raise Failure(f"{path}: no index of the template {rise.group(1)}")
        index = [float(value) for value in template.group(1).split(",")]
        values = [float(value) for value in rise.group(2).split(",")]
        if len(index) != len(values):
            raise Failure(f"{path}: {kind.group(1)} of {clock} does not match its template")
        tables["early" if kind.group(1).startswith("min") else "late"] = list(zip(index, values))
    for side in ("early", "late"):
        if side not in tables:
            raise Failure(f"{path} has no {'min' if side == 'early' else 'max'}_clock_tree_path table at {clock}")
    return pins, tables


def lookup(table, x):
    for (x0, y0), (x1, y1) in zip(table, table[1:]):
        if x <= x1 or (x1, y1) == table[-1]:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise Failure("empty clock-tree table")


# COMPLETENESS
# Every bank, group, pin, path and clock that the tables need must be in the records.

def group_of(pin):
    port = re.sub(r"\[\d+\]$", "", pin)
    for name, _, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def directions(view_pins):
    """(group, direction) of the view's budgeted pins, in the order of the groups."""
    found = {(group_of(pin), direction) for pin, direction in view_pins.items() if pin not in UNBUDGETED}
    return [(group, direction) for group, _, _ in GROUPS for direction in ("in", "out")
            if (group, direction) in found]


def complete(tops, banks_alone, view_pins, expected_banks, clock):
    problems = []
    for corner, top in tops.items():
        found = sorted(top["banks"])
        for bank in expected_banks:
            if bank not in top["banks"]:
                problems.append(f"{corner}: no bank {bank}")
        for bank in found:
            if bank not in expected_banks:
                problems.append(f"{corner}: bank {bank} is not expected")
        for bank in expected_banks:
            for pin, direction in view_pins.items():
                if pin == clock:
                    continue
                record = top["pins"].get((bank, pin))
                if record is None:
                    problems.append(f"{corner}: no pin {bank}/{pin}")
                    continue
                if record["direction"] != direction:
                    problems.append(f"{corner}: {bank}/{pin} is an {record['direction']}put, the view's an "
                                    f"{direction}put")
                if pin in UNBUDGETED:
                    continue
                if record["group"] != group_of(pin):
                    problems.append(f"{corner}: {bank}/{pin} is in group {record['group']}, not {group_of(pin)}")
                for check, check_corner in CHECKS:
                    if check_corner == corner and not any(
                            (bank, pin, check, edge) in top["figures"] for edge in ("rise", "fall")):
                        problems.append(f"{corner}: no {check} time at {bank}/{pin}")
                if not top["ends"].get((bank, pin)):
                    problems.append(f"{corner}: {bank}/{pin} has no far end")
                if corner in banks_alone and group_of(pin) in SKEW_GROUPS and direction == "out" \
                        and pin not in banks_alone[corner]:
                    problems.append(f"{corner}: the bank alone lists no launch register of {pin}")
            for (pin_bank, pin), record in top["pins"].items():
                if pin_bank == bank and pin not in view_pins:
                    problems.append(f"{corner}: {bank}/{pin} is not a pin of the view")
            for group, direction in directions(view_pins):
                if not any(record["group"] == group and record["direction"] == direction
                           for (pin_bank, _), record in top["pins"].items() if pin_bank == bank):
                    problems.append(f"{corner}: {bank} has no {direction}put of the {group} group")
                for check, check_corner in CHECKS:
                    if check_corner != corner:
                        continue
                    key = (bank, group, direction, check)
                    if key not in top["paths"]:
                        problems.append(f"{corner}: no worst {check} path of {bank} {group} {direction}")
                    elif not top["cells"].get(key) or not top["nets"].get(key):
                        problems.append(f"{corner}: the worst {check} path of {bank} {group} {direction} has no "
                                        f"cells or nets")
            sinks = {end["clock"] for (pin_bank, _), ends in top["ends"].items() if pin_bank == bank
                     for end in ends}
            if f"{bank}/{clock}" not in top["clocks"]:
                problems.append(f"{corner}: no clock arrival at {bank}/{clock}")
            for sink in sinks:
                if sink not in top["clocks"]:
                    problems.append(f"{corner}: no clock arrival at {sink}")
                branch = top["branches"].get((bank, sink))
                if sink == f"{bank}/{clock}":
                    continue
                if branch is None:
                    problems.append(f"{corner}: no clock branch of {bank} and {sink}")
                elif branch not in top["clocks"]:
                    problems.append(f"{corner}: no clock arrival at the branch {branch}")
    return problems


# FIGURES

def side_of(check, launching):
    """Index of the clock side a check takes: late (1) to launch for setup, early (0) to capture."""
    return int((check == "setup") == launching)


def insertion(tables, bank_record, derate, pass_name):
    early = lookup(tables["early"], bank_record["slew_min"])
    late = lookup(tables["late"], bank_record["slew_max"])
    if pass_name == "derated":
        return early * derate["early"], late * derate["late"]
    return early, late


def clock_sides(top, tables, bank, sink, clock):
    """Unshared clock of the bank side and the far side, (early, late) as timed and nominal."""
    branch = top["branches"][(bank, sink)]
    sides = {}
    for pass_name in ("derated", "nominal"):
        at_branch = top["clocks"][branch][pass_name]
        at_bank = top["clocks"][f"{bank}/{clock}"][pass_name]
        at_sink = top["clocks"][sink][pass_name]
        inside = insertion(tables, top["banks"][bank], top["derate"], pass_name)
        bank_side = tuple(at_bank[i] - at_branch[i] + inside[i] for i in (0, 1))
        far_side = tuple(at_sink[i] - at_branch[i] for i in (0, 1))
        other = sink.rsplit("/", 1)[0]
        if sink.endswith(f"/{clock}") and other in top["banks"]:
            far_inside = insertion(tables, top["banks"][other], top["derate"], pass_name)
            far_side = tuple(far_side[i] + far_inside[i] for i in (0, 1))
        sides[pass_name] = (bank_side, far_side)
    return branch, sides


def derate_cost(sides, launching_far, check):
    """What the derates add to the launching side and take from the capturing side."""
    (bank_timed, far_timed), (bank_nominal, far_nominal) = sides["derated"], sides["nominal"]
    launch = (far_timed, far_nominal) if launching_far else (bank_timed, bank_nominal)
    capture = (bank_timed, bank_nominal) if launching_far else (far_timed, far_nominal)
    if check == "setup":
        return (launch[0][1] - launch[1][1]) + (capture[1][0] - capture[0][0])
    return (launch[1][0] - launch[0][0]) + (capture[0][1] - capture[1][1])


def worst_path_rows(tops, banks, pairs, clock):
    rows = []
    for check, corner in CHECKS:
        top = tops[corner]
        for bank in banks:
            for group, direction in pairs:
                key = (bank, group, direction, check)
                path = top["paths"][key]
                far_side = side_of(check, direction == "in")
                bank_side = side_of(check, direction == "out")
                far_clock = top["clocks"][path["clock"]]["derated"][far_side]
                bank_clock = top["clocks"][f"{bank}/{clock}"]["derated"][bank_side]
                nets = top["nets"][key]
                at_pin = path["arrival"] if direction == "in" else path["required"]
                rows.append([
                    bank, f"{group} {direction}", f"{check} {corner}", f"{path['pin']} {path['edge'][0]}",
                    f"{at_pin:.1f}",
                    f"{path['kind']} {path['far']}", str(len(top["cells"][key]) - 1), f"{path['delay']:.1f}",
                    f"{far_clock:.1f}", f"{bank_clock:.1f}", f"{far_clock - bank_clock:+.1f}",
                    f"{sum(net['routed'] for net in nets):.1f}", f"{sum(net['direct'] for net in nets):.1f}",
                    f"{path['slack']:.1f}"])
    return rows


def distance_rows(top, banks, pairs):
    edges = {name: edge for name, edge, _ in GROUPS}
    rows = []
    for bank in banks:
        for group, direction in pairs:
            ends = [(pin, end) for (pin_bank, pin), found in top["ends"].items() if pin_bank == bank
                    and top["pins"][(bank, pin)]["group"] == group
                    and top["pins"][(bank, pin)]["direction"] == direction for end in found]
            pin, end = max(ends, key=lambda item: item[1]["distance"])
            names = {(end["kind"], end["name"]) for _, end in ends}
            rows.append([bank, f"{group} {direction}", edges[group], f"{end['distance']:.1f}", pin,
                         f"{end['kind']} {end['name']}",
                         f"{end['x']:.1f},{end['y']:.1f}", str(len(names))])
    return rows


def clock_rows(tops, views, banks, clock):
    rows = []
    for corner in CORNERS:
        top, tables = tops[corner], views[corner]
        for bank in banks:
            for group, _, _ in GROUPS:
                pairs = {(end["clock"], top["pins"][(bank, pin)]["direction"])
                         for (pin_bank, pin), found in top["ends"].items() if pin_bank == bank
                         and top["pins"][(bank, pin)]["group"] == group for end in found}
                found = []
                for sink, direction in sorted(pairs):
                    branch, sides = clock_sides(top, tables, bank, sink, clock)
                    costs = {check: derate_cost(sides, direction == "in", check) for check in ("setup", "hold")}
                    found.append((branch, sides, costs))
                judged = "setup" if corner == "SS" else "hold"
                branch, sides, _ = max(found, key=lambda item: item[2][judged])
                bank_side = sides["derated"][0]
                rows.append([
                    bank, group, corner, f"{branch.rsplit('/', 1)[0]} ({len({item[0] for item in found})})",
                    f"{bank_side[0]:.1f}/{bank_side[1]:.1f}",
                    f"{min(item[1]['derated'][1][0] for item in found):.1f}",
                    f"{max(item[1]['derated'][1][1] for item in found):.1f}",
                    f"{max(item[2]['setup'] for item in found):.1f}",
                    f"{max(item[2]['hold'] for item in found):.1f}"])
    return rows


def skew_rows(tops, views, banks_alone, banks, clock):
    rows = []
    for corner in CORNERS:
        top, tables = tops[corner], views[corner]
        derate = top["derate"]
        for bank in banks:
            record = top["banks"][bank]
            moved = (lookup(tables["early"], record["slew_min"]) - lookup(tables["early"], 0.0),
                     lookup(tables["late"], record["slew_max"]) - lookup(tables["late"], 0.0))
            at_pin = top["clocks"][f"{bank}/{clock}"]["derated"]
            for group in SKEW_GROUPS:
                setup, hold = [], []
                for (pin_bank, pin), pin_record in top["pins"].items():
                    if pin_bank != bank or pin_record["group"] != group or pin_record["direction"] != "out":
                        continue
                    for launch in banks_alone[corner][pin]:
                        early = at_pin[0] + (launch["nominal"][0] + moved[0]) * derate["early"]
                        late = at_pin[1] + (launch["nominal"][1] + moved[1]) * derate["late"]
                        for end in top["ends"][(bank, pin)]:
                            capture = top["clocks"][end["clock"]]["derated"]
                            setup.append(capture[0] - late)
                            hold.append(capture[1] - early)
                rows.append([bank, group, corner, f"{min(setup):.1f}", f"{max(setup):.1f}", f"{min(hold):.1f}",
                             f"{max(hold):.1f}", str(len(setup))])
    return rows


def path_lines(tops, banks, pairs):
    lines = []
    for check, corner in CHECKS:
        top = tops[corner]
        for bank in banks:
            for group, direction in pairs:
                key = (bank, group, direction, check)
                path = top["paths"][key]
                lines.append(f"{bank} {group} {direction} {check} {corner} at {path['pin']} ({path['edge']}), slack "
                             f"{path['slack']:.1f} ps")
                for index, cell in enumerate(top["cells"][key]):
                    lines.append(f"  {index:2d} {cell['name']} {cell['master']} ({cell['x']:.2f}, {cell['y']:.2f})")
                for net in top["nets"][key]:
                    lines.append(f"     net {net['name']} routed {net['routed']:.1f} um, "
                                 f"direct {net['direct']:.1f} um")
    return lines


def table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    return ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule] + \
           ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in rows]


def run_line(inputs):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Failure("cannot read the commit from git")
    state = " with local changes" if changed else ""
    named = ", ".join(f"{Path(path).parent.name}/{Path(path).name} {file_hash(path)}" for path in inputs)
    return f"Written at commit {commit}{state} from (first 12 digits of SHA-256): {named}."


# COMMANDS

def write_groups():
    for name, edge, pattern in GROUPS:
        print(f"{name} {edge} {pattern}")
    for port in sorted(UNBUDGETED):
        print(f"unbudgeted {port}")
    return 0


def write_report(arguments):
    folder = Path(arguments.folder)
    tops = {corner: read_top(folder / f"top.{corner}.txt") for corner in CORNERS}
    banks_alone = {corner: read_bank(folder / f"bank.{corner}.txt") for corner in CORNERS}
    views = {}
    view_pins = None
    for corner, path in zip(CORNERS, arguments.views):
        pins, views[corner] = read_view(path, arguments.clock)
        if view_pins is not None and pins != view_pins:
            raise Failure(f"the views of {' and '.join(CORNERS)} have different pins")
        view_pins = pins
    banks = arguments.banks
    problems = complete(tops, banks_alone, view_pins, banks, arguments.clock)
    if problems:
        for problem in problems[:40]:
            print(f"FAIL boundary: {problem}")
        raise Failure(f"{len(problems)} missing or unexpected items")

    lines = HEADER.format(top=arguments.top, run=textwrap.fill(run_line(arguments.inputs), 118),
                          **tops["SS"]["derate"]).splitlines()
    lines += ["", "WORST PATHS", ""]
    pairs = directions(view_pins)
    lines += table(["bank", "group", "check", "pin", "at pin", "far end", "cells", "data", "far clk", "bank clk",
                    "offset", "routed", "direct", "slack"], worst_path_rows(tops, banks, pairs, arguments.clock))
    lines += ["", "DISTANCES", ""]
    lines += table(["bank", "group", "edge", "um", "pin", "far end", "far end x,y", "far ends"],
                   distance_rows(tops["SS"], banks, pairs))
    lines += ["", "CLOCK", ""]
    lines += table(["bank", "group", "corner", "branch", "bank e/l", "far min", "far max", "setup", "hold"],
                   clock_rows(tops, views, banks, arguments.clock))
    lines += ["", "SKEW", ""]
    lines += table(["bank", "group", "corner", "setup min", "setup max", "hold min", "hold max", "pairs"],
                   skew_rows(tops, views, banks_alone, banks, arguments.clock))
    lines += ["", "PATHS", ""]
    lines += path_lines(tops, banks, pairs)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"boundary report: {len(banks)} banks, {len(GROUPS)} groups, written to {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Tables of the top's side of each bank crossing.")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("groups", help="print the port groups for the timing sessions")
    report = commands.add_parser("report", help="write the tables from the session records")
    report.add_argument("folder", help="folder of top.CORNER.txt and bank.CORNER.txt")
    report.add_argument("--views", nargs=2, required=True, metavar=("SS_LIB", "FF_LIB"),
                        help="the bank's Liberty views of SS and FF")
    report.add_argument("--banks", nargs="+", required=True, help="instances of the bank that must be found")
    report.add_argument("--top", default="bct_top")
    report.add_argument("--clock", default="clk")
    report.add_argument("--inputs", nargs="*", default=[], help="files named in the run line")
    report.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "groups":
        return write_groups()
    try:
        return write_report(arguments)
    except Failure as failure:
        print(f"FAIL boundary: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

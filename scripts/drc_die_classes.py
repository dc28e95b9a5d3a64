import argparse
import collections
import json
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Sorts the DRC markers of a die into the kit's own (library, counted "
                                             "by master) and all others (by rule, with a place and a cause)")
parser.add_argument("--level", required=True, help="the die's top cell")
parser.add_argument("--run", required=True, help="run folder with die.gds, die.lyrdb, die.run, layout.json")
parser.add_argument("--masters", required=True, help="masters.json of the kit masters placed alone")
parser.add_argument("--causes", required=True)
parser.add_argument("--tolerance-nm", type=float, default=5.0)
parser.add_argument("--report", required=True)
parser.add_argument("--places", required=True, help="every marker with its class and place")
parser.add_argument("--windows", help="take the markers that the changed-window comparison found new (its report), "
                                      "not the run's own, and list each with its class and cause")
parser.add_argument("--compare", help="take the markers that a whole-die comparison found new (its places file), "
                                      "and list each with its class and cause")
arguments = parser.parse_args()
tolerance = arguments.tolerance_nm / 1000.0


def rule_label(name, description):
    if name.strip() and " " not in name:
        return name
    text = (name if name.strip() else description or "").split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


def read_record(path):
    record = {}
    with open(path) as stream:
        for line in stream:
            key, separator, value = line.rstrip("\n").partition(": ")
            if not separator:
                sys.exit(f"classes: {path}: unparsed line {line.strip()!r}")
            record[key] = value
    return record


def value_box(item):
    box = db.DBox()
    for value in item.each_value():
        for kind in ("polygon", "box", "edge", "edge_pair", "path"):
            if getattr(value, f"is_{kind}")():
                box += getattr(value, kind)().bbox()
    return box


def same_place(first, second):
    return (abs(first.left - second.left) <= tolerance and abs(first.bottom - second.bottom) <= tolerance
            and abs(first.right - second.right) <= tolerance and abs(first.top - second.top) <= tolerance)


def box_text(box):
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"


listed = arguments.windows or arguments.compare
record = read_record(os.path.join(arguments.run, "abstracts.run" if listed else "die.run"))
if record.get("result") != "finished":
    sys.exit(f"classes: FAIL the run in {arguments.run} did not finish: {record.get('result', 'no result line')}")
with open(os.path.join(arguments.run, "layout.json")) as stream:
    layout_record = json.load(stream)
with open(arguments.masters) as stream:
    masters = json.load(stream)
try:
    with open(arguments.causes, "rb") as stream:
        cause_data = tomllib.load(stream)
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"classes: FAIL the causes can't be read: {error}")
causes = {}
for entry in cause_data.get("cause", []):
    keys = {"rule", "cells", "where", "at", "cause"}
    if set(entry) != keys:
        sys.exit(f"classes: FAIL {arguments.causes}: cause {entry.get('rule', '?')} has keys {sorted(entry)}, "
                 f"not {sorted(keys)}")
    if entry["rule"] in causes:
        sys.exit(f"classes: FAIL {arguments.causes}: two causes for {entry['rule']}")
    causes[entry["rule"]] = entry

# OWN MARKERS OF THE MASTERS ALONE
# Row cells from the masters' run, the kit's macros from the run's abstracts, each in its own coordinates.
own = collections.defaultdict(list)
for name, found in masters["markers"].items():
    for marker in found:
        own[(name, marker["rule"])].append(db.DBox.from_s(marker["box"]))
kit_cells = set(masters["places"])
skipped = set(filter(None, masters.get("skip", "").split(",")))
abstracts = rdb.ReportDatabase("")
abstracts.load(os.path.join(arguments.run, "abstracts.lyrdb"))
for item in abstracts.each_item():
    category = abstracts.category_by_id(item.category_id())
    rule = rule_label(category.name(), category.description)
    box = value_box(item)
    for name, black_box in layout_record["black_boxes"].items():
        alone = db.DCplxTrans.from_s(black_box["alone"])
        outline = alone * db.DBox.from_s(black_box["outline"])
        if box.inside(outline.enlarged(tolerance, tolerance)):
            own[(name, rule)].append(alone.inverted() * box)
kit_cells |= set(layout_record["black_boxes"])

# MARKERS OF THE DIE
layout = db.Layout()
layout.read(os.path.join(arguments.run, "die.gds"))
top = layout.top_cell()
dbu = layout.dbu
found = []
if arguments.windows:
    pattern = re.compile(r"^NEW (.+) in window (\d+) at \(([-\d.]+), ([-\d.]+)\) to \(([-\d.]+), ([-\d.]+)\)$")
    with open(arguments.windows) as stream:
        for line in stream:
            if not line.startswith("NEW "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"classes: FAIL {arguments.windows}: unparsed line {line.strip()!r}")
            found.append((rule_label(match.group(1), ""), db.DBox(*[float(match.group(index)) for index in range(3, 7)]),
                          f"window {match.group(2)}"))
    rules = sorted({rule for rule, _, _ in found})
elif arguments.compare:
    with open(arguments.compare) as stream:
        header = stream.readline().split()
        for line in stream:
            entry = dict(zip(header, line.split()))
            if len(entry) != len(header):
                sys.exit(f"classes: FAIL {arguments.compare}: unparsed line {line.strip()!r}")
            if entry["state"] != "new":
                continue
            box = db.DBox(*[float(entry[key]) for key in ("die_x1", "die_y1", "die_x2", "die_y2")])
            found.append((entry["rule"], box, "whole die"))
    rules = sorted({rule for rule, _, _ in found})
else:
    database = rdb.ReportDatabase("")
    database.load(os.path.join(arguments.run, "die.lyrdb"))
    if database.top_cell_name != arguments.level:
        sys.exit(f"classes: FAIL {arguments.run}/die.lyrdb has the top cell {database.top_cell_name!r}")
    rules = sorted({rule_label(category.name(), category.description) for category in database.each_category()})
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        found.append((rule_label(category.name(), category.description), value_box(item), ""))

library = collections.Counter()
others = collections.defaultdict(list)
in_kit_cell = collections.Counter()
listing = []
for rule, box, where in found:
    owner = None
    inside_kit_cell = False
    search = box.to_itype(dbu).enlarged(1, 1)
    for instance in top.each_overlapping_inst(search):
        name = instance.cell.name
        if name not in kit_cells:
            continue
        outline = instance.dbbox()
        if not box.inside(outline.enlarged(tolerance, tolerance)):
            continue
        inside_kit_cell = True
        local = instance.dcplx_trans.inverted() * box
        if rule not in skipped and any(same_place(local, alone) for alone in own.get((name, rule), [])):
            owner = f"{name} ({instance.dcplx_trans})"
            library[(name, rule)] += 1
            break
    if not owner:
        others[rule].append(box)
        in_kit_cell[rule] += inside_kit_cell
    listing.append((rule, box, where, owner))

# REPORT
faults = []
lines = [f"DRC markers of {arguments.level} by class, " + (f"new in the changed windows ({arguments.windows})"
                                                           if arguments.windows else
                                                           f"new on the whole die ({arguments.compare})"
                                                           if arguments.compare else f"run {arguments.run}"),
         f"source {record['source']} (sha256 {record['source_sha256'][:12]}), die sha256 {record['gds_sha256'][:12]}",
         f"run: {record['threads']}, {record['elapsed_s']} s, started {record['started']}",
         f"masters alone: {masters['gds']} ({len(masters['places'])} row cells); kit macros from the run's abstracts",
         f"A marker is the library's when it lies in a placed kit cell whose master alone carries a marker of the same "
         f"rule at the same place, every side within {arguments.tolerance_nm:g} nm. "
         + (f"{', '.join(sorted(skipped))} is never the library's, since a master alone has no tap."
            if skipped else ""), ""]
lines += ["LIBRARY (by master)", f"  {'master':<28} {'rule':<22} {'markers':>8}"]
for (name, rule), count in sorted(library.items()):
    lines.append(f"  {name:<28} {rule:<22} {count:>8}")
lines.append(f"  {'all':<28} {'':<22} {sum(library.values()):>8}")
lines += ["", "OTHER (by rule)"]
for rule in sorted(others):
    boxes = sorted(others[rule], key=lambda box: (box.left, box.bottom))
    entry = causes.get(rule)
    lines.append(f"  {rule}: {len(boxes)} markers ({in_kit_cell[rule]} of them inside a placed kit cell); "
                 f"one at {box_text(boxes[0])}")
    if entry is None:
        lines.append("    cause: NONE GIVEN")
        faults.append(f"{rule} fires {len(boxes)} times and {arguments.causes} gives no cause")
        continue
    lines.append(f"    cause: {entry['cause']}")
    lines.append(f"    cells: {', '.join(entry['cells'])}; seen in {entry['where']} at ({entry['at'][0]}, "
                 f"{entry['at'][1]})")
    if entry["where"] == arguments.level and not listed:
        x, y = entry["at"]
        probe = db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5)
        if not any(box.overlaps(probe) for box in boxes):
            faults.append(f"{rule}: the cause's place ({x}, {y}) shows no marker of it outside the library's")
lines.append(f"  all: {sum(len(boxes) for boxes in others.values())} markers of {len(others)} rules")
unused = sorted(rule for rule in causes if rule not in rules)
if unused and not listed:
    faults.append(f"{arguments.causes} gives causes for {', '.join(unused)}, which the deck does not have")

with open(arguments.places, "w") as stream:
    stream.write("class rule master x1 y1 x2 y2 where\n")
    for rule, box, where, owner in sorted(listing, key=lambda entry: (entry[3] is None, entry[0], entry[1].left,
                                                                       entry[1].bottom)):
        stream.write(f"{'library' if owner else 'other'} {rule} {owner.split()[0] if owner else '-'} {box.left:.4f} "
                     f"{box.bottom:.4f} {box.right:.4f} {box.top:.4f} {where or '-'}\n")
if listed:
    lines += ["", "EACH NEW MARKER"]
    for rule, box, where, owner in sorted(listing, key=lambda entry: (entry[0], entry[2], entry[1].left)):
        text = f"library: {owner}" if owner else "other: " + (causes[rule]["cause"] if rule in causes else "NONE")
        lines.append(f"  {rule} in {where} at {box_text(box)}: {text}")

lines += ["", "VERDICT"] + [f"  FAIL {fault}" for fault in faults]
lines.append(f"{'FAIL' if faults else 'PASS'} drc-die-classes {arguments.level}: {sum(library.values())} library "
             f"markers in {len({name for name, _ in library})} masters, "
             f"{sum(len(boxes) for boxes in others.values())} others of {len(others)} rules")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if line.startswith(("PASS", "FAIL", "  FAIL"))))
print(f"classes: report {arguments.report}")
sys.exit(1 if faults else 0)

import argparse
import collections
import hashlib
import json
import math
import os
import sys
import tomllib

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Compares the DRC markers of a die with those of its base, rule by rule")
parser.add_argument("--level", required=True, help="the die's top cell")
parser.add_argument("--new", required=True, help="run folder of the layout under test")
parser.add_argument("--base", required=True, help="run folder of the base layout")
parser.add_argument("--causes", required=True)
parser.add_argument("--tolerance-nm", type=float, default=5.0)
parser.add_argument("--report", required=True)
parser.add_argument("--places", required=True, help="every marker with its place")
parser.add_argument("--expect-new-within", metavar="X1,Y1,X2,Y2",
                    help="bad-input check: pass only when every fault is a new marker within this box (um)")
arguments = parser.parse_args()
tolerance = arguments.tolerance_nm / 1000.0
faults = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_record(path):
    record = {}
    with open(path) as stream:
        for line in stream:
            key, separator, value = line.rstrip("\n").partition(": ")
            if not separator:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            record[key] = value
    return record


def box_text(box):
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"


# REPORT DATABASES
# Deep mode stores a marker once in the cell where it was found, in that cell's coordinates, with one reference path
# up to the top. A marker is known by its rule, that cell and its box there. The deck names a few rules oddly: M1.S.2
# is written under a blank name, and the lines without a comma between name and text give both run together. Those
# take the name from the text, before its colon.
def rule_label(category):
    name, description = category.name(), category.description or ""
    if name.strip() and " " not in name:
        return name
    text = (name if name.strip() else description).split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    if not text or " " in text:
        raise ValueError(f"no rule name in category {name!r} ({description!r})")
    return text


def item_box(item, label, path):
    result = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            result += value.polygon().bbox()
        elif value.is_box():
            result += value.box()
        elif value.is_edge():
            result += value.edge().bbox()
        elif value.is_edge_pair():
            result += value.edge_pair().bbox()
        elif value.is_path():
            result += value.path().bbox()
    if result.empty():
        raise ValueError(f"{path}: an item of {label} has no shape")
    return result


def read_markers(path, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    database = rdb.ReportDatabase("")
    database.load(path)
    if database.top_cell_name != top_name:
        raise ValueError(f"{path} has the top cell {database.top_cell_name!r}, not {top_name!r}")
    labels = {category.rdb_id(): rule_label(category) for category in database.each_category()}
    if not labels:
        raise ValueError(f"{path} has no rule categories")
    to_top = {}

    def example(cell_id):
        if cell_id not in to_top:
            cell = database.cell_by_id(cell_id)
            references = list(cell.each_reference())
            if not references:
                if cell.name() != top_name:
                    raise ValueError(f"{path}: cell {cell.qname()} has markers but no reference to {top_name}")
                to_top[cell_id] = db.DCplxTrans()
            else:
                to_top[cell_id] = example(references[0].parent_cell_id) * references[0].trans
        return to_top[cell_id]

    markers = []
    for item in database.each_item():
        label = labels[item.category_id()]
        cell = database.cell_by_id(item.cell_id())
        box = item_box(item, label, path)
        markers.append((label, cell.name(), cell.qname(), box, example(item.cell_id()) * box))
    return markers, sorted(set(labels.values()))


# PLACE INDEX
# Markers are binned by the lower left corner of their box on a grid of 1 um, so a match looks only at neighbours.
class Index:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def key(self, box):
        return math.floor(box.left), math.floor(box.bottom)

    def add(self, marker):
        self.bins[(marker.rule, marker.domain) + self.key(marker.box)].append(marker)

    def find(self, marker):
        return self.take(marker, remove=False)

    def take(self, marker, remove=True):
        column, row = self.key(marker.box)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                candidates = self.bins.get((marker.rule, marker.domain, column + dx, row + dy))
                if not candidates:
                    continue
                for position, other in enumerate(candidates):
                    if same_place(other.box, marker.box):
                        return candidates.pop(position) if remove else other
        return None


def same_place(first, second):
    return (abs(first.left - second.left) <= tolerance and abs(first.bottom - second.bottom) <= tolerance
            and abs(first.right - second.right) <= tolerance and abs(first.top - second.top) <= tolerance)


# ONE RUN
# A marker that the abstract of a black box shows on its own is the macro's and is set aside. One in the top cell
# inside a partition is moved to the partition's coordinates, so that it counts once for all of the partition's places.
Marker = collections.namedtuple("Marker", "rule domain box instances example")


def load_run(folder):
    run = {"folder": folder}
    record_path = os.path.join(folder, "die.run")
    layout_path = os.path.join(folder, "layout.json")
    for path in (record_path, layout_path, os.path.join(folder, "abstracts.run")):
        if not os.path.isfile(path):
            raise ValueError(f"{path} does not exist")
    run["record"] = read_record(record_path)
    abstracts_record = read_record(os.path.join(folder, "abstracts.run"))
    for record, name in ((run["record"], "die"), (abstracts_record, "abstracts")):
        if record.get("result") != "finished":
            raise ValueError(f"{folder}: the {name} run did not finish: {record.get('result', 'no result line')}")
    source = run["record"]["source"]
    if not os.path.isfile(source):
        raise ValueError(f"{source}, the GDS of {folder}, does not exist")
    if sha256(source) != run["record"]["source_sha256"]:
        raise ValueError(f"{source} has changed since {folder} was run")
    with open(layout_path) as stream:
        layout = json.load(stream)
    if layout["top"] != arguments.level:
        raise ValueError(f"{folder} holds {layout['top']}, not {arguments.level}")

    partitions = [(name, db.DCplxTrans.from_s(place), db.DBox.from_s(partition["outline"]))
                  for name, partition in layout["partitions"].items() for place in partition["places"]]

    # Own markers of each abstract, in its own coordinates, and its places in the top and in each partition.
    own = collections.defaultdict(Index)
    places = collections.defaultdict(list)
    alone, _ = read_markers(os.path.join(folder, "abstracts.lyrdb"), "kit_macros")
    for name, black_box in layout["black_boxes"].items():
        outline = db.DBox.from_s(black_box["outline"])
        to_alone = db.DCplxTrans.from_s(black_box["alone"])
        for rule, cell, _, box, die_box in alone:
            if cell == name:
                own[name].add(Marker(rule, name, box, None, None))
            elif cell == "kit_macros" and box.inside((to_alone * outline).enlarged(tolerance, tolerance)):
                own[name].add(Marker(rule, name, to_alone.inverted() * box, None, None))
        seen = set()
        for text in black_box["places"]:
            to_die = db.DCplxTrans.from_s(text)
            places[arguments.level].append((name, to_die, to_die * outline))
            for partition, to_partition, partition_outline in partitions:
                local = to_partition.inverted() * to_die
                if (to_die * outline).inside(to_partition * partition_outline) and (partition, str(local)) not in seen:
                    seen.add((partition, str(local)))
                    places[partition].append((name, local, local * outline))

    def is_own(rule, cell, box):
        if cell in layout["black_boxes"]:
            return own[cell].find(Marker(rule, cell, box, None, None)) is not None
        for name, to_cell, outline in places.get(cell, []):
            if box.inside(outline.enlarged(tolerance, tolerance)):
                if own[name].find(Marker(rule, name, to_cell.inverted() * box, None, None)) is not None:
                    return True
        return False

    raw, rules = read_markers(os.path.join(folder, "die.lyrdb"), arguments.level)
    run["rules"] = rules
    run["raw"] = len(raw)
    run["own"] = collections.Counter()
    merged = {}
    for rule, cell, qname, box, die_box in raw:
        domain, instance = qname, None
        if cell == arguments.level:
            for number, (name, to_die, outline) in enumerate(partitions):
                if box.inside(to_die * outline):
                    domain, cell, box, instance = name, name, to_die.inverted() * box, number
                    break
        if is_own(rule, cell, box):
            run["own"][rule] += 1
            continue
        key = (rule, domain, round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
        if key not in merged:
            merged[key] = Marker(rule, domain, box, set(), die_box)
        if instance is not None:
            merged[key].instances.add(instance)
    run["markers"] = list(merged.values())
    run["partition_places"] = {name: len(partition["places"]) for name, partition in layout["partitions"].items()}
    return run


try:
    with open(arguments.causes, "rb") as stream:
        cause_data = tomllib.load(stream)
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"compare: the causes can't be read: {error}")
causes = {}
for entry in cause_data.get("cause", []):
    unknown = set(entry) - {"rule", "cells", "where", "at", "cause"}
    missing = {"rule", "cells", "where", "at", "cause"} - set(entry)
    if unknown or missing:
        sys.exit(f"compare: {arguments.causes}: cause {entry.get('rule', '?')}: "
                 f"unknown keys {sorted(unknown)}, missing keys {sorted(missing)}")
    if entry["rule"] in causes:
        sys.exit(f"compare: {arguments.causes}: two causes for {entry['rule']}")
    causes[entry["rule"]] = entry
if set(cause_data) - {"cause"}:
    sys.exit(f"compare: {arguments.causes}: unknown tables {sorted(set(cause_data) - {'cause'})}")

try:
    base = load_run(arguments.base)
    new = load_run(arguments.new)
except (ValueError, KeyError, RuntimeError, OSError) as error:
    sys.exit(f"compare: FAIL {arguments.level}: {error}")
if base["rules"] != new["rules"]:
    faults.append("the two runs have different rule lists, so the deck changed between them")

# COMPARISON
index = Index()
for marker in base["markers"]:
    index.add(marker)
kept, added = [], []
for marker in new["markers"]:
    (kept if index.take(marker) else added).append(marker)
gone = [marker for candidates in index.bins.values() for marker in candidates]

by_rule = collections.defaultdict(collections.Counter)
for name, markers in (("base", base["markers"]), ("new", added), ("gone", gone), ("kept", kept)):
    for marker in markers:
        by_rule[(marker.rule, marker.domain)][name] += 1

expected = None
if arguments.expect_new_within:
    expected = db.DBox(*[float(value) for value in arguments.expect_new_within.split(",")])
    expected = expected.enlarged(tolerance, tolerance)
for rule, count in sorted(collections.Counter(marker.rule for marker in added).items()):
    first = min((marker for marker in added if marker.rule == rule), key=lambda marker: (marker.box.left,
                                                                                          marker.box.bottom))
    faults.append(f"{count} new {rule} markers, the first in {first.domain} at {box_text(first.box)}")
for rule in sorted({marker.rule for marker in kept if marker.rule not in causes}):
    faults.append(f"{rule}: the base has these markers and {arguments.causes} gives no cause")

# CAUSE PLACES
# The place given with a cause must show a marker of its rule in the base, within 0.5 um.
for rule, entry in sorted(causes.items()):
    if rule not in base["rules"]:
        faults.append(f"{arguments.causes} gives a cause for {rule}, which the deck does not have")
        continue
    if not entry["cells"] or len(entry["at"]) != 2:
        faults.append(f"{rule}: its cause must name the cells and one place (x, y)")
        continue
    if not any(marker.rule == rule and marker.domain == entry["where"] for marker in base["markers"]):
        continue
    x, y = entry["at"]
    probe = db.DBox(x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    if not any(marker.rule == rule and marker.domain == entry["where"] and marker.box.overlaps(probe)
               for marker in base["markers"]):
        faults.append(f"{rule}: the cause's place in {entry['where']} ({x}, {y}) shows no marker of it in the base")


# REPORT
def place_text(marker):
    text = f"{box_text(marker.box)}"
    if marker.domain not in (arguments.level, *new["partition_places"]):
        text += f", one place in the die {box_text(marker.example)}"
    if marker.instances:
        text += f", in {len(marker.instances)} of the places"
    return text


lines = [f"DRC of the whole die, {arguments.level}", ""]
for label, run in (("Layout under test", new), ("Base", base)):
    record = run["record"]
    lines += [f"{label}: {record['source']} (sha256 {record['source_sha256'][:12]})",
              f"  run {run['folder']}, {record['elapsed_s']} s with {record['threads']} threads, "
              f"peak memory {record['peak_memory_mib']} MiB, started {record['started']}",
              f"  command: {record['command']}"]
lines += [f"Deck: {new['record']['deck']} (sha256 {new['record']['deck_sha256'][:12]}), {new['record']['klayout']}",
          f"Markers match by rule, cell and place: every side of their boxes within {arguments.tolerance_nm:g} nm.",
          "Kit macros are drawn from their LEF pins and obstructions. Markers that an abstract shows on its own are "
          f"set aside: {sum(base['own'].values())} in the base, {sum(new['own'].values())} in the layout under test."]
for name, count in new["partition_places"].items():
    lines.append(f"Markers inside the {count} places of {name} are given once, in {name} coordinates.")
if any(marker.domain not in (arguments.level, *new["partition_places"]) for marker in new["markers"] + base["markers"]):
    lines.append("Markers that the deck reports in a cell below the top are given once, in that cell's coordinates.")

lines += ["", f"{'rule':<22} {'where':<34} {'base':>6} {'new':>6} {'gone':>6} {'kept':>6}"]
for (rule, domain), counts in sorted(by_rule.items()):
    lines.append(f"{rule:<22} {domain:<34} {counts['base']:>6} {counts['new']:>6} {counts['gone']:>6} "
                 f"{counts['kept']:>6}")
if not by_rule:
    lines.append("no markers in either run")
own_rules = sorted(set(base["own"]) | set(new["own"]))
if own_rules:
    lines += ["", "Set aside as the abstracts' own (base / under test): "
              + ", ".join(f"{rule} {base['own'][rule]}/{new['own'][rule]}" for rule in own_rules)]

lines += ["", "NEW MARKERS"]
lines += [f"  {marker.rule} in {marker.domain} at {place_text(marker)}" for marker in
          sorted(added, key=lambda marker: (marker.rule, marker.domain, marker.box.left, marker.box.bottom))]
if not added:
    lines.append("  none")

lines += ["", "MARKERS THAT THE BASE HAS TOO"]
shown = 5
for rule in sorted({marker.rule for marker in kept}):
    lines.append(f"  {rule}: {sum(1 for marker in kept if marker.rule == rule)}")
    if rule in causes:
        entry = causes[rule]
        lines.append(f"    cause: {entry['cause']}")
        lines.append(f"    cells: {', '.join(entry['cells'])}; seen in {entry['where']} at ({entry['at'][0]}, "
                     f"{entry['at'][1]})")
    else:
        lines.append("    cause: NONE GIVEN")
    for domain in sorted({marker.domain for marker in kept if marker.rule == rule}):
        places = sorted((marker for marker in kept if marker.rule == rule and marker.domain == domain),
                        key=lambda marker: (marker.box.left, marker.box.bottom))
        lines.append(f"    in {domain}: {len(places)}")
        lines += [f"      {place_text(marker)}" for marker in places[:shown]]
        if len(places) > shown:
            lines.append(f"      and {len(places) - shown} more in {arguments.places}")
if not kept:
    lines.append("  none")

lines += ["", "GONE SINCE THE BASE"]
gone_counts = collections.Counter((marker.rule, marker.domain) for marker in gone)
lines += [f"  {rule} in {domain}: {count}" for (rule, domain), count in sorted(gone_counts.items())]
if not gone:
    lines.append("  none")

with open(arguments.places, "w") as stream:
    stream.write("state rule where x1 y1 x2 y2 places die_x1 die_y1 die_x2 die_y2\n")
    for state, markers in (("new", added), ("kept", kept), ("gone", gone)):
        for marker in sorted(markers, key=lambda marker: (marker.rule, marker.domain, marker.box.left,
                                                          marker.box.bottom)):
            seen = len(marker.instances) if marker.instances else "-"
            stream.write(f"{state} {marker.rule} {marker.domain} {marker.box.left:.4f} {marker.box.bottom:.4f} "
                         f"{marker.box.right:.4f} {marker.box.top:.4f} {seen} {marker.example.left:.4f} "
                         f"{marker.example.bottom:.4f} {marker.example.right:.4f} {marker.example.top:.4f}\n")

# VERDICT
lines += ["", "VERDICT"]
lines += [f"  FAIL {fault}" for fault in faults]
lines.append(f"{'FAIL' if faults else 'PASS'} drc-die {arguments.level}: {len(added)} new, {len(kept)} kept "
             f"({sum(1 for marker in kept if marker.rule not in causes)} without a cause), {len(gone)} gone")
if expected is not None:
    inside = [marker for marker in added if marker.domain == arguments.level and marker.box.inside(expected)]
    others = len(faults) - len({marker.rule for marker in added}) + len(added) - len(inside)
    shows = bool(inside) and others == 0
    lines.append(f"{'PASS' if shows else 'FAIL'} bad input: {len(inside)} new markers within {box_text(expected)}, "
                 f"{others} other faults or markers")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join([line for line in lines if line.startswith(("PASS", "FAIL", "  FAIL"))][:40]))
print(f"compare: report {arguments.report}")
if expected is not None:
    sys.exit(0 if shows else 1)
sys.exit(1 if faults else 0)

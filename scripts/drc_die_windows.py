import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

import drc_die_slots

parser = argparse.ArgumentParser(description="Runs the DRC deck on every window of a die that differs from its base, "
                                 "in both layouts, and compares the markers there by rule and place")
parser.add_argument("--level", required=True)
parser.add_argument("--base-def", required=True)
parser.add_argument("--new-def", required=True)
parser.add_argument("--base-gds", required=True, help="die GDS of the base as the whole-die run draws it")
parser.add_argument("--new-gds", required=True)
parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes")
parser.add_argument("--deck", required=True)
parser.add_argument("--runner", required=True)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--halo-um", type=float, default=3.0)
parser.add_argument("--join-um", type=float, default=4.0)
parser.add_argument("--tile-um", type=float, default=0.0,
                    help="cut the changed places into windows of a grid of this pitch instead of joining them")
parser.add_argument("--tolerance-nm", type=float, default=5.0)
parser.add_argument("--out", required=True)
drc_die_slots.add_arguments(parser)
arguments = parser.parse_args()
started = time.time()
os.makedirs(arguments.out, exist_ok=True)

# CHANGED PLACES
# Cells that differ in master, place or orientation, and the segments of every net whose wiring differs, both read
# from the two DEFs, which sign-off holds equal to the GDS.
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    units, components, nets, section, statement = None, {}, {}, None, []
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[(match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))] = \
                        match.group(1)
            elif section == "nets":
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    routing = text.split("+ ROUTED", 1)[1].rsplit(";", 1)[0] if "+ ROUTED" in text else ""
                    nets[text.split()[1]] = {part.strip() for part in routing.split(" NEW ") if part.strip()}
    if units is None or not components or not nets:
        sys.exit(f"windows: {path} has no units, components or nets")
    return units, components, nets


sizes = {}
for path in arguments.lef:
    with open(path) as stream:
        macro = None
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

units, base_components, base_nets = read_def(arguments.base_def)
_, new_components, new_nets = read_def(arguments.new_def)
changed = []
unsized = set()
for key in set(base_components) ^ set(new_components):
    master, x, y, orient = key
    if master not in sizes:
        unsized.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    changed.append(db.DBox(x / units, y / units, x / units + width, y / units + height))
if unsized:
    sys.exit(f"windows: no LEF size for {sorted(unsized)}")
cells_changed = len(changed)


def segment_box(segment):
    points, last = [], None
    for x, y in POINT.findall(segment):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    if not points:
        return None
    return db.DBox(min(p[0] for p in points) / units, min(p[1] for p in points) / units,
                   max(p[0] for p in points) / units, max(p[1] for p in points) / units)


nets_changed = 0
for name in set(base_nets) | set(new_nets):
    difference = base_nets.get(name, set()) ^ new_nets.get(name, set())
    if difference:
        nets_changed += 1
    for segment in difference:
        box = segment_box(segment)
        if box is not None:
            changed.append(box)

# WINDOWS
# Changed places closer than join_um share a window, which reaches halo_um past them. Markers are judged only inside
# a window's changed places grown by the halo less one micron, away from the cut at the window's edge.
boxes = sorted(changed, key=lambda box: (box.left, box.bottom))
groups = []
for box in boxes:
    grown = box.enlarged(arguments.join_um / 2, arguments.join_um / 2)
    merged = [group for group in groups if group["box"].enlarged(arguments.join_um / 2, arguments.join_um / 2).overlaps(grown)]
    if merged:
        target = merged[0]
        for other in merged[1:]:
            target["box"] += other["box"]
            target["parts"] += other["parts"]
            groups.remove(other)
        target["box"] += box
        target["parts"].append(box)
    else:
        groups.append({"box": db.DBox(box), "parts": [box]})

# A long net joins into one window that reaches over most of the die, which one flat run of the deck takes hours on.
# With a tile pitch, every grid square that a changed place crosses is a window of its own, with the parts inside it.
if arguments.tile_um > 0:
    tiles = {}
    pitch = arguments.tile_um
    for box in boxes:
        for column in range(int(box.left // pitch), int(box.right // pitch) + 1):
            for row in range(int(box.bottom // pitch), int(box.top // pitch) + 1):
                square = db.DBox(column * pitch, row * pitch, (column + 1) * pitch, (row + 1) * pitch)
                part = box & square
                if part.empty():
                    continue
                tile = tiles.setdefault((column, row), {"box": db.DBox(part), "parts": []})
                tile["box"] += part
                tile["parts"].append(part)
    groups = list(tiles.values())
windows = sorted(groups, key=lambda group: (group["box"].left, group["box"].bottom))
print(f"windows: {cells_changed} cells and the wiring of {nets_changed} nets differ; {len(windows)} windows")


def clip(source, target, box):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    index = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    cell = layout.cell(index)
    cell.flatten(True)
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(top.name)
    for layer in layout.layer_indexes():
        out_top.shapes(out.layer(layout.get_info(layer))).insert(cell.shapes(layer))
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    out.write(target, save)


def run_window(job):
    index, side, source, box = job
    folder = os.path.join(arguments.out, f"w{index:03d}")
    os.makedirs(folder, exist_ok=True)
    gds = os.path.join(folder, f"{side}.gds")
    report = os.path.join(folder, f"{side}.lyrdb")
    clip(source, gds, box)
    # KLayout reads a relative report path from the GDS file's folder, so every path goes in whole.
    command = [arguments.klayout, "-b", "-rd", f"deck={os.path.abspath(arguments.deck)}",
               "-rd", f"in_gds={os.path.abspath(gds)}", "-rd", f"report_file={os.path.abspath(report)}",
               "-rd", "threads=1", "-r", os.path.abspath(arguments.runner)]
    with drc_die_slots.Slots(1, arguments.slots, arguments.slots_dir) as slots, \
            open(os.path.join(folder, f"{side}.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, pass_fds=slots.descriptors)
    if result.returncode != 0 or not os.path.isfile(report):
        raise RuntimeError(f"window {index} ({side}): the deck ended with {result.returncode}, see {folder}/{side}.log")
    return index, side, report


jobs = []
for index, group in enumerate(windows):
    box = group["box"].enlarged(arguments.halo_um, arguments.halo_um)
    group["clip"] = box
    jobs.append((index, "base", arguments.base_gds, box))
    jobs.append((index, "new", arguments.new_gds, box))
reports = {}
with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
    for index, side, report in pool.map(run_window, jobs):
        reports[(index, side)] = report


def markers(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    found = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        rule = (category.name().strip() or category.description.split(" : ")[0]).strip()
        box = db.DBox()
        for value in item.each_value():
            for kind in ("polygon", "box", "edge", "edge_pair", "path"):
                if getattr(value, f"is_{kind}")():
                    box += getattr(value, kind)().bbox()
        if box.empty():
            raise ValueError(f"{path}: an item of {rule} has no shape")
        found.append((rule, box))
    return found


tolerance = arguments.tolerance_nm / 1000.0
new_markers, gone_markers = [], []
base_rules = collections.Counter()
for index, group in enumerate(windows):
    judged = [part.enlarged(arguments.halo_um - 1.0, arguments.halo_um - 1.0) for part in group["parts"]]

    def inside(box):
        return any(region.contains(box.center()) for region in judged)

    base = [marker for marker in markers(reports[(index, "base")]) if inside(marker[1])]
    new = [marker for marker in markers(reports[(index, "new")]) if inside(marker[1])]
    for rule, _ in base:
        base_rules[rule] += 1

    def matched(marker, pool):
        return any(marker[0] == other[0] and abs(marker[1].left - other[1].left) <= tolerance
                   and abs(marker[1].bottom - other[1].bottom) <= tolerance
                   and abs(marker[1].right - other[1].right) <= tolerance
                   and abs(marker[1].top - other[1].top) <= tolerance for other in pool)

    new_markers += [(index, rule, box) for rule, box in new if not matched((rule, box), base)]
    gone_markers += [(index, rule, box) for rule, box in base if not matched((rule, box), new)]

elapsed = time.time() - started
with open(os.path.join(arguments.out, "report.txt"), "w") as report:
    report.write(f"# Generated by scripts/drc_die_windows.py: {arguments.level}, {arguments.new_def} against "
                 f"{arguments.base_def}\n")
    report.write(f"cells changed {cells_changed}, nets with changed wiring {nets_changed}, windows {len(windows)}, "
                 f"halo {arguments.halo_um} um, {arguments.jobs} jobs, {elapsed:.0f} s\n")
    for index, group in enumerate(windows):
        box = group["clip"]
        report.write(f"window {index:03d} ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}), "
                     f"{len(group['parts'])} changed places\n")
    report.write(f"base markers in the judged regions, by rule: "
                 + (", ".join(f"{rule} {count}" for rule, count in sorted(base_rules.items())) or "none") + "\n")
    for index, rule, box in new_markers:
        report.write(f"NEW {rule} in window {index:03d} at ({box.left:.3f}, {box.bottom:.3f}) to "
                     f"({box.right:.3f}, {box.top:.3f})\n")
    for index, rule, box in gone_markers:
        report.write(f"gone {rule} in window {index:03d} at ({box.left:.3f}, {box.bottom:.3f})\n")
print(f"windows: {len(windows)} windows, {sum(base_rules.values())} base markers judged, {len(new_markers)} new, "
      f"{len(gone_markers)} gone, {elapsed:.0f} s; see {arguments.out}/report.txt")
if new_markers:
    print(f"FAIL drc windows {arguments.level}: {len(new_markers)} markers that the base lacks")
    sys.exit(1)
print(f"PASS drc windows {arguments.level}: no marker that the base lacks in the changed windows")

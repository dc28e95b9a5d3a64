import argparse
import collections
import glob
import json
import math
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

import drc_die_slots

parser = argparse.ArgumentParser(description="Runs the DRC deck on each kit master that the dies use, placed alone, "
                                             "for the markers that its own layout carries")
parser.add_argument("--kit", required=True)
parser.add_argument("--plan", action="append", default=[], help="spare plan, for the spare masters")
parser.add_argument("--die", action="append", default=[], help="die GDS whose kit masters are placed alone")
parser.add_argument("--deck", required=True)
parser.add_argument("--runner", required=True)
parser.add_argument("--skip", default="", help="rules left out, comma-separated")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--out", required=True)
drc_die_slots.add_arguments(parser)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# KIT MASTERS
# The row cells of the kit's three threshold libraries, as the kit draws them.
library = db.Layout()
for path in sorted(glob.glob(os.path.join(arguments.kit, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" not in path:
        library.read(path)
kit_names = {cell.name for cell in library.each_cell()}

masters = set()
for plan in arguments.plan:
    with open(plan) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if words[:1] == ["cell"]:
                masters.add(words[1])
            elif words[:1] == ["scan"]:
                masters.add(words[2])
for path in arguments.die:
    if not os.path.isfile(path):
        sys.exit(f"masters: {path} does not exist")
    die = db.Layout()
    die.read(path)
    masters |= {die.cell(index).name for index in die.top_cell().called_cells()} & kit_names
missing = sorted(name for name in masters if name not in kit_names)
if missing:
    sys.exit(f"masters: the kit has no layout of {', '.join(missing)}")

# Each master stands alone on a grid with 4 um between cells, more than the reach of every rule that runs here.
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("kit_masters")
names = sorted(masters)
columns = max(1, math.ceil(math.sqrt(len(names))))
pitch_x = max(library.cell(name).dbbox().width() for name in names) + 4.0
pitch_y = max(library.cell(name).dbbox().height() for name in names) + 4.0
places = {}
for number, name in enumerate(names):
    cell = library.cell(name)
    copy = layout.create_cell(name)
    copy.copy_tree(cell)
    box = cell.dbbox()
    place = db.DTrans((number % columns) * pitch_x - box.left, (number // columns) * pitch_y - box.bottom)
    top.insert(db.DCellInstArray(copy.cell_index(), place))
    places[name] = {"place": str(place), "box": str(place * box)}
gds = os.path.join(arguments.out, "masters.gds")
report = os.path.join(arguments.out, "masters.lyrdb")
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds, save)
command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_die_deck.py"),
           "--gds", gds, "--report", report, "--deck", arguments.deck, "--runner", arguments.runner,
           "--klayout", arguments.klayout, "--threads", "1", "--timeout", "3600"] + drc_die_slots.forward(arguments)
if arguments.skip:
    command += ["--define", f"skip={arguments.skip}"]
result = subprocess.run(command, capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(report):
    sys.exit(f"masters: the deck ended with {result.returncode}: {result.stdout[-2000:]}")


def rule_label(name, description):
    if name.strip() and " " not in name:
        return name
    text = (name if name.strip() else description or "").split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


# MARKERS BY MASTER
# A marker belongs to the master whose box holds it, in that master's own coordinates.
database = rdb.ReportDatabase("")
database.load(report)
counts = collections.Counter()
own = collections.defaultdict(list)
boxes = {name: db.DBox.from_s(entry["box"]) for name, entry in places.items()}
for item in database.each_item():
    category = database.category_by_id(item.category_id())
    rule = rule_label(category.name(), category.description)
    box = db.DBox()
    for value in item.each_value():
        for kind in ("polygon", "box", "edge", "edge_pair", "path"):
            if getattr(value, f"is_{kind}")():
                box += getattr(value, kind)().bbox()
    owner = [name for name, outline in boxes.items() if box.inside(outline.enlarged(0.001, 0.001))]
    name = owner[0] if owner else "between masters"
    counts[(name, rule)] += 1
    if owner:
        local = db.DTrans.from_s(places[name]["place"]).inverted() * box
        own[name].append({"rule": rule, "box": str(local)})
with open(os.path.join(arguments.out, "masters.json"), "w") as stream:
    json.dump({"gds": gds, "report": report, "skip": arguments.skip, "places": places, "markers": own}, stream,
              indent=1)
with open(os.path.join(arguments.out, "masters.txt"), "w") as stream:
    stream.write("# Generated by scripts/drc_die_masters.py: markers of each kit master placed alone\n")
    for (name, rule), count in sorted(counts.items()):
        stream.write(f"{name} {rule} {count}\n")
print(f"masters: {len(masters)} masters, {sum(counts.values())} markers in "
      f"{len({name for name, _ in counts})} of them; see {arguments.out}/masters.txt")
if any(name == "between masters" for name, _ in counts):
    sys.exit("masters: FAIL markers between the masters, which stand too close")

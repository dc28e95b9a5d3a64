import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Draws a partition of a die GDS from its LEF abstract")
parser.add_argument("gds", help="die GDS, rewritten in place")
parser.add_argument("--kit", required=True)
parser.add_argument("--partition", required=True, metavar="CELL=LEF")
parser.add_argument("--layout-json", required=True, help="the macros step's record, which gets the abstract's entry")
arguments = parser.parse_args()

# KIT LAYER MAP
# As for the kit's macros: pins and obstructions on the drawn datatype of each metal and cut layer.
technology = db.Technology()
technology.load(os.path.join(arguments.kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(arguments.kit, "lef", "asap7_tech_1x_201209.lef")]
config.produce_lef_pins = True
config.lef_pins_suffix = ""
config.lef_pins_datatype = 0
config.produce_obstructions = True
config.obstructions_suffix = ""
config.obstructions_datatype = 0
config.produce_labels = False
options.lefdef_config = config
metal_names = {f"M{level}" for level in range(1, 10)} | {f"V{level}" for level in range(0, 10)}
die_area = db.LayerInfo(235, 0)

name, _, path = arguments.partition.partition("=")
layout = db.Layout()
layout.read(arguments.gds)
cell = layout.cell(name)
if cell is None or not os.path.isfile(path):
    sys.exit(f"abstract: no partition {name} in {arguments.gds}, or no LEF {path}")
abstract = db.Layout()
abstract.read(path, options)
source = abstract.cell(name)
if source is None:
    sys.exit(f"abstract: {path} has no macro {name}")
if abs(abstract.dbu - layout.dbu) > 1e-12:
    sys.exit(f"abstract: {path} reads with a database unit of {abstract.dbu}, the GDS has {layout.dbu}")

# The partition's own cells go with its layout; cells that the top uses too stay.
outline = cell.bbox_per_layer(layout.find_layer(die_area)) if layout.find_layer(die_area) is not None else cell.bbox()
cell.prune_subcells()
cell.clear_insts()
cell.clear_shapes()
count = 0
for index in abstract.layer_indexes():
    info = abstract.get_info(index)
    if info.name not in metal_names or info.datatype != 0:
        continue
    target_layer = layout.layer(info.layer, info.datatype)
    for shape in source.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            cell.shapes(target_layer).insert(shape)
            count += 1
cell.shapes(layout.layer(die_area)).insert(outline)
if count == 0 or len(layout.top_cells()) != 1:
    sys.exit(f"abstract: {name} drawn with {count} shapes, {len(layout.top_cells())} top cells")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.gds, save)

with open(arguments.layout_json) as stream:
    record = json.load(stream)
record["abstracted"] = {name: {"lef": path, "shapes": count}}
with open(arguments.layout_json, "w") as stream:
    json.dump(record, stream, indent=1)
print(f"abstract: {name} drawn from {path} ({count} shapes) in {arguments.gds}")

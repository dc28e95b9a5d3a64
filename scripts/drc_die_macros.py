import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Draws the kit's macro abstracts into a copy of a die GDS for the DRC deck")
parser.add_argument("gds")
parser.add_argument("--kit", required=True)
parser.add_argument("--partition", action="append", default=[], help="cell of a partition placed in this die")
parser.add_argument("--out", required=True)
parser.add_argument("--abstracts", required=True, help="GDS of the abstracts alone, for their own markers")
parser.add_argument("--layout-json", required=True)
arguments = parser.parse_args()

# KIT LAYER MAP
# The platform's LEF/DEF settings map every routing and cut layer by name to the numbers that the deck reads. The
# pins and obstructions of a LEF macro are put on the drawn datatype, as metal.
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

layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    sys.exit(f"macros: {arguments.gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
to_micron = db.CplxTrans(layout.dbu)

# The deck runs flat in its own tile of 1 mm with a border of 1 um, which is exact only while the die fits in one
# tile, because the latch-up checks reach 30 um.
extent = top.dbbox()
if max(extent.width(), extent.height()) > 998:
    sys.exit(f"macros: {arguments.gds} spans {extent.width():.0f} x {extent.height():.0f} um, over the deck's one tile")


def micron_trans(transformation):
    return to_micron * db.ICplxTrans(transformation) * to_micron.inverted()


# BLACK BOXES
# Every empty cell under the top must be a macro of the kit, because the flow streams those without a layout.
used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
faults = []
outlines = {}
drawn = {}
for name in empty:
    path = os.path.join(arguments.kit, "lef", f"{name}.lef")
    if not os.path.isfile(path):
        faults.append(f"{name} is empty and the kit has no {name}.lef")
        continue
    abstract = db.Layout()
    abstract.read(path, options)
    source = abstract.cell(name)
    if source is None:
        faults.append(f"{path} has no macro {name}")
        continue
    if abs(abstract.dbu - layout.dbu) > 1e-12:
        faults.append(f"{path} reads with a database unit of {abstract.dbu}, the GDS has {layout.dbu}")
        continue
    target = layout.cell(name)
    drawn[name] = 0
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        if info.name not in metal_names or info.datatype != 0:
            continue
        target_layer = layout.layer(info.layer, info.datatype)
        for shape in source.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                target.shapes(target_layer).insert(shape)
                drawn[name] += 1
    if drawn[name] == 0:
        faults.append(f"{name}: its LEF gives no pin or obstruction on a metal layer")
    outline = abstract.find_layer(die_area)
    outlines[name] = source.bbox_per_layer(outline) if outline is not None else source.bbox()
if faults:
    sys.exit("macros: " + "; ".join(faults))

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.out, save)

# ABSTRACTS ALONE
# Each abstract is placed once in a row with 20 um between them, far enough apart for every rule of the deck.
alone = db.Layout()
alone.dbu = layout.dbu
alone_top = alone.create_cell("kit_macros")
alone_places = {}
x = 0
for name in sorted(outlines):
    cell = alone.create_cell(name)
    cell.copy_shapes(layout.cell(name))
    placement = db.Trans(x - outlines[name].left, -outlines[name].bottom)
    alone_top.insert(db.CellInstArray(cell.cell_index(), placement))
    alone_places[name] = str(micron_trans(placement))
    x += outlines[name].width() + int(round(20 / layout.dbu))
alone.write(arguments.abstracts, save)

# PLACES
# Every black box and partition in the die's coordinates, in micron, for the comparison.
black_boxes = {}
for name in sorted(outlines):
    places = []
    iterator = top.begin_instances_rec()
    iterator.targets = [layout.cell(name).cell_index()]
    while not iterator.at_end():
        places.append(str(micron_trans(iterator.trans() * iterator.current_inst_element().specific_trans())))
        iterator.next()
    black_boxes[name] = {"lef": os.path.join(arguments.kit, "lef", f"{name}.lef"), "shapes": drawn[name],
                         "outline": str(outlines[name].to_dtype(layout.dbu)), "alone": alone_places[name],
                         "places": places}

partitions = {}
for name in arguments.partition:
    cell = layout.cell(name)
    if cell is None or cell.cell_index() not in used:
        sys.exit(f"macros: {arguments.gds} places no partition {name}")
    outline = cell.bbox_per_layer(layout.find_layer(die_area)) if layout.find_layer(die_area) is not None else db.Box()
    if outline.empty():
        sys.exit(f"macros: partition {name} has no die area on 235/0")
    places = [str(micron_trans(element)) for instance in top.each_inst() if instance.cell_index == cell.cell_index()
              for element in instance.cell_inst.each_trans()]
    partitions[name] = {"outline": str(outline.to_dtype(layout.dbu)), "places": places}

record = {"gds": arguments.gds, "top": top.name, "dbu": layout.dbu, "black_boxes": black_boxes,
          "partitions": partitions}
with open(arguments.layout_json, "w") as stream:
    json.dump(record, stream, indent=1)
print(f"macros: {arguments.out}, black boxes drawn from their LEF: "
      + ", ".join(f"{name} ({len(box['places'])} placed, {box['shapes']} shapes)" for name, box in black_boxes.items())
      + "".join(f"; partition {name} placed {len(part['places'])} times" for name, part in partitions.items()))

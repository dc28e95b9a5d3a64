import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Extends the line ends of the changed nets where they run side by side "
                                 "with a wire on an adjacent track for less than the deck's minimum parallel run")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--nets", required=True, help="the changed nets, one a line")
parser.add_argument("--lef", action="append", default=[], help="LEF files, the technology first")
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--check", action="store_true", help="change nothing, and fail on any place found")
arguments = parser.parse_args()

# RULES
# The deck's M4 and M5 rules between wires on one track and on adjacent tracks, in nm. A wire end on an adjacent
# track must either run beside the other wire for the minimum parallel run or stay the tip-to-tip spacing away.
LAYERS = {"M4": "horizontal", "M5": "vertical"}
ADJACENT = 25
PARALLEL_RUN = 44
TIP_TO_TIP = 40
SAME_TRACK = 40
REACH = 1000

with open(arguments.nets) as stream:
    changed = [line.strip() for line in stream if line.strip()]

# LAYOUT WITH NET NAMES
# Every routed shape carries its net's name, the macros come in from their LEF with pins and obstructions, and the
# power wires and cells carry their own nets or none.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = arguments.lef
config.produce_net_names = True
config.net_property_name = "net"
config.produce_pin_names = True
config.pin_property_name = "pin"
config.macro_resolution_mode = 1
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
layout.read(arguments.def_path, options)
top = layout.top_cell()
scale = 1000.0 * layout.dbu


def nm_to(value):
    return round(value / scale)


def layer_indexes(name):
    found = [index for index in layout.layer_indexes()
             if layout.get_info(index).name in (name, f"{name}.PIN", f"{name}.OBS")]
    if not found:
        sys.exit(f"line ends: no layer {name} in {arguments.def_path}")
    return found


# SHAPES OF THE CHANGED NETS
# Wires and patches carry their net's name. Vias are cells without one, so each via of a changed net is placed again
# from the net's own routing statement.
with open(arguments.def_path) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
nets_start = text.index("\nNETS ")
statements = {}
for net in changed:
    match = re.compile(r"^    - " + re.escape(net) + r" .*? ;\n", re.M | re.S).search(text, nets_start)
    if match is None:
        sys.exit(f"line ends: no routing statement for {net}")
    statements[net] = match
VIA = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*(?=NEW|;|$)")


def own_region(net, layer):
    region = db.Region()
    for index in layer_indexes(layer):
        for shape in top.shapes(index).each():
            if shape.property("net") == net and shape.polygon is not None:
                region.insert(shape.polygon)
    for x, y, via in VIA.findall(statements[net].group(0)):
        cell = layout.cell(f"VIA_{via}")
        if cell is None:
            sys.exit(f"line ends: via {via} of {net} is not in the layout")
        shift = db.Trans(round(int(x) / units / layout.dbu), round(int(y) / units / layout.dbu))
        for index in layer_indexes(layer):
            region.insert(db.Region(cell.begin_shapes_rec(index)).transformed(shift))
    return region.merged()


def all_region(layer, box):
    region = db.Region()
    for index in layer_indexes(layer):
        region.insert(db.Region(top.begin_shapes_rec_overlapping(index, box)))
    return region.merged()


def bars(region, orientation):
    found = []
    mode = db.Polygon.TD_htrapezoids if orientation == "horizontal" else db.Polygon.TD_vtrapezoids
    for polygon in region.merged().decompose_trapezoids_to_region(mode).each():
        box = polygon.bbox()
        if orientation == "horizontal":
            found.append((box.left, box.right, box.bottom, box.top))
        else:
            found.append((box.bottom, box.top, box.left, box.right))
    return found


def faults(start, end, low, high, neighbours):
    found = []
    for other_start, other_end, other_low, other_high in neighbours:
        if other_high <= low - nm_to(ADJACENT) or other_low >= high + nm_to(ADJACENT):
            continue
        same_track = other_low < high and other_high > low
        overlap = min(end, other_end) - max(start, other_start)
        if same_track:
            if overlap > -nm_to(SAME_TRACK):
                found.append(("same track", other_start, other_end, (other_low + other_high) // 2))
        elif 0 < overlap < nm_to(PARALLEL_RUN):
            found.append(("parallel run", other_start, other_end, (other_low + other_high) // 2))
        elif overlap <= 0 and -overlap < nm_to(TIP_TO_TIP):
            found.append(("tip to tip", other_start, other_end, (other_low + other_high) // 2))
    return found


lines = []
patches = {}
unfixed = 0
for layer, orientation in LAYERS.items():
    for net in changed:
        own = own_region(net, layer)
        if own.is_empty():
            continue
        for polygon in own.each():
            if polygon.area() != polygon.bbox().area():
                lines.append(f"UNFIXED {layer} {net}: a piece at {polygon.bbox().to_dtype(layout.dbu)} is not a bar")
                unfixed += 1
        for start, end, low, high in bars(own, orientation):
            window = db.Box(start - nm_to(REACH) * 2, low - nm_to(200), end + nm_to(REACH) * 2, high + nm_to(200)) \
                if orientation == "horizontal" else \
                db.Box(low - nm_to(200), start - nm_to(REACH) * 2, high + nm_to(200), end + nm_to(REACH) * 2)
            neighbours = bars(all_region(layer, window) - own, orientation)
            before = faults(start, end, low, high, neighbours)
            if not before:
                continue

            # The least growth of one end that clears every fault of the bar, the start first at equal growth.
            best = None
            for amount in range(1, nm_to(REACH) + 1):
                for grow_start, grow_end in ((amount, 0), (0, amount)):
                    if not faults(start - grow_start, end + grow_end, low, high, neighbours):
                        best = (grow_start, grow_end)
                        break
                if best:
                    break
            centre = (low + high) // 2
            place = f"{layer} {net} bar ({start * layout.dbu:.3f} to {end * layout.dbu:.3f}) at " \
                    f"{centre * layout.dbu:.3f}: " + "; ".join(
                        f"{kind} with ({a * layout.dbu:.3f} to {b * layout.dbu:.3f}) at {c * layout.dbu:.3f}"
                        for kind, a, b, c in before)
            if best is None:
                lines.append(f"UNFIXED {place}: no extension of up to {REACH} nm clears it")
                unfixed += 1
                continue
            grow_start, grow_end = best
            if orientation == "horizontal":
                box = db.Box(start - grow_start, low, start, high) if grow_start else db.Box(end, low, end + grow_end, high)
            else:
                box = db.Box(low, start - grow_start, high, start) if grow_start else db.Box(low, end, high, end + grow_end)
            patches.setdefault(net, []).append((layer, box))
            side = "start" if grow_start else "end"
            lines.append(f"extended {place}: its {side} by {(grow_start or grow_end) * scale:.0f} nm")

# PATCHED DEF
# Each extension is a rectangle of the net's own routing, anchored at its lower left corner, in the DEF's units.
for net in sorted(patches, key=lambda name: statements[name].start(), reverse=True):
    added = ""
    for layer, box in patches[net]:
        x, y = round(box.left * layout.dbu * units), round(box.bottom * layout.dbu * units)
        width, height = round(box.width() * layout.dbu * units), round(box.height() * layout.dbu * units)
        added += f"\n      NEW {layer} ( {x} {y} ) RECT ( 0 0 {width} {height} )"
    close = statements[net].end() - len(" ;\n")
    text = text[:close] + added + text[close:]
if not arguments.check:
    with open(arguments.output, "w") as stream:
        stream.write(text)

with open(arguments.report, "w") as stream:
    stream.write(f"# Generated by scripts/metal_line_ends.py from {arguments.def_path}\n")
    stream.write("\n".join(lines) + ("\n" if lines else ""))
    stream.write(f"{len(lines) - unfixed} extended, {unfixed} unfixed\n")
print(f"line ends: {len(lines) - unfixed} extended, {unfixed} unfixed")
for line in lines:
    print(f"  {line}")
if unfixed or (arguments.check and lines):
    sys.exit(1)

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Checks that every pin shape of a GDS lies on drawn metal")
parser.add_argument("gds", nargs="+")
arguments = parser.parse_args()

# The platform's layer map streams pins on datatype 251 and labels on 2. The deck reads datatype 0 alone, so a pin
# shape that is not also drawn there would go unchecked.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

def shapes(cell, layer):
    iterator = cell.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    return db.Region(iterator)


failed = False
for path in arguments.gds:
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    area = layout.dbu ** 2
    others = sorted({f"{info.layer}/{info.datatype}" for info in (layout.get_info(index)
                     for index in layout.layer_indexes()) if info.datatype not in (0, 2, PIN_DATATYPE)})
    checked = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        pins = shapes(top, index)
        if pins.is_empty():
            continue
        drawn = layout.find_layer(info.layer, DRAWN_DATATYPE)
        metal = shapes(top, drawn) if drawn is not None else db.Region()
        bare = pins - metal
        checked.append(f"{info.layer}/{PIN_DATATYPE} {pins.area() * area:.3f} um2")
        if not bare.is_empty():
            failed = True
            first = bare.bbox().to_dtype(layout.dbu)
            print(f"FAIL pins {path}: {bare.area() * area:.4f} um2 of {info.layer}/{PIN_DATATYPE} lie off "
                  f"{info.layer}/{DRAWN_DATATYPE}, within {first}")
    if not checked:
        failed = True
        print(f"FAIL pins {path}: no pin shapes on datatype {PIN_DATATYPE}")
    print(f"pins {path}: {', '.join(checked)} checked against datatype {DRAWN_DATATYPE}; other datatypes: "
          f"{', '.join(others) or 'none'}")
sys.exit(1 if failed else 0)

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copies a die GDS with one M3 rectangle too narrow and one bare pin shape")
parser.add_argument("gds")
parser.add_argument("--out", required=True)
parser.add_argument("--box-out", required=True, help="where the new markers are expected, x1,y1,x2,y2 in um")
arguments = parser.parse_args()

M3 = (30, 0)
M4_PIN = (40, 251)
# The rectangle is 10 nm wide, where M3.W.1 asks for 18 nm. A rectangle of full width 10 nm from a wire, as first
# planned, gives no marker: the deck's M3.S.1 drops every gap that touches a short edge, as this one's ends do.
WIDTH_NM = 10
LENGTH_NM = 200
GAP_NM = 100           # no other M3 this close, so the width is the only fault
CLEAR_NM = 80

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
layer = layout.find_layer(*M3)
if layer is None:
    sys.exit(f"bad: {arguments.gds} has no M3")
nm = 0.001 / layout.dbu
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()

# PLACE
# The top cell's own M3 wires are tried from the middle of the die outwards, and the first with a clear stretch to
# its right takes the rectangle there, 100 nm from it.
centre = top.bbox().center()
wires = sorted((shape.bbox() for shape in top.shapes(layer).each() if shape.bbox().height() > 4 * LENGTH_NM * nm),
               key=lambda box: (box.center() - centre).sq_length())
for wire in wires[:2000]:
    x = wire.right + round(GAP_NM * nm)
    y = wire.center().y - round(LENGTH_NM * nm / 2)
    rectangle = db.Box(x, y, x + round(WIDTH_NM * nm), y + round(LENGTH_NM * nm))
    neighbours = metal.interacting(db.Region(rectangle.enlarged(round(CLEAR_NM * nm), round(CLEAR_NM * nm))))
    if neighbours.is_empty():
        break
else:
    sys.exit("bad: no M3 wire with a clear stretch beside it")

top.shapes(layout.layer(*M3)).insert(rectangle)

# BARE PIN
# A pin shape with no M4 under it, 2 um above the rectangle, for the pin check. The deck does not read datatype 251,
# so it adds no marker.
pin = db.Box(0, 0, round(24 * nm), round(100 * nm)).moved(rectangle.left, rectangle.top + round(2000 * nm))
top.shapes(layout.layer(*M4_PIN)).insert(pin)
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(arguments.out, save)

expected = rectangle.enlarged(round(50 * nm), round(50 * nm)).to_dtype(layout.dbu)
with open(arguments.box_out, "w") as stream:
    stream.write(f"{expected.left:.4f},{expected.bottom:.4f},{expected.right:.4f},{expected.top:.4f}\n")
print(f"bad: {arguments.out}, M3 {rectangle.to_dtype(layout.dbu)}, {WIDTH_NM} nm wide, {GAP_NM} nm from the wire "
      f"{wire.to_dtype(layout.dbu)}, bare M4 pin {pin.to_dtype(layout.dbu)}")

import argparse
import collections
import os

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Lists the cells under the DRC markers of a run, rule by rule")
parser.add_argument("run", help="run folder with die.gds and die.lyrdb")
parser.add_argument("--rule", action="append", help="only these rules (the deck's category names)")
parser.add_argument("--examples", type=int, default=3)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(os.path.join(arguments.run, "die.gds"))
database = rdb.ReportDatabase("")
database.load(os.path.join(arguments.run, "die.lyrdb"))
to_micron = db.CplxTrans(layout.dbu)

# MARKERS BY RULE AND CELL
found = collections.defaultdict(lambda: collections.defaultdict(list))
for item in database.each_item():
    category = database.category_by_id(item.category_id())
    rule = category.name() if category.name().strip() else category.description.split(" : ")[0]
    if arguments.rule and rule not in arguments.rule:
        continue
    cell = database.cell_by_id(item.cell_id())
    box = db.DBox()
    for value in item.each_value():
        for kind, getter in (("is_polygon", "polygon"), ("is_box", "box"), ("is_edge", "edge"),
                             ("is_edge_pair", "edge_pair"), ("is_path", "path")):
            if getattr(value, kind)():
                shape = getattr(value, getter)()
                box += shape if isinstance(shape, db.DBox) else shape.bbox()
    found[rule][(cell.name(), cell.qname())].append(box)

# CELLS UNDER EACH MARKER
# For a marker in a cell with instances, the instances whose boxes touch the marker are named. A marker in a cell
# without instances is that cell's own.
for rule, cells in sorted(found.items()):
    print(f"{rule}: {sum(len(boxes) for boxes in cells.values())} markers")
    for (name, qname), boxes in sorted(cells.items(), key=lambda entry: -len(entry[1])):
        cell = layout.cell(name)
        masters = collections.Counter()
        examples = []
        for box in boxes:
            touched = set()
            if cell is not None:
                for instance in cell.each_overlapping_inst(box.to_itype(layout.dbu)):
                    touched.add(instance.cell.name)
            masters.update(touched)
            if len(examples) < arguments.examples:
                examples.append(f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) "
                                + (" ".join(sorted(touched)) or "own shapes"))
        print(f"  in {qname}: {len(boxes)}; cells touched: "
              + (", ".join(f"{master} {count}" for master, count in masters.most_common(8)) or "none"))
        for text in examples:
            print(f"    {text}")

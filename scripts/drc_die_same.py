import argparse
import hashlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Holds two die GDS files to the same shapes, layer by layer")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--lef", action="append", default=[], help="abstracts that must be byte-identical too")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


lines = [f"{path}: sha256 {sha256(path)}" for path in [arguments.first, arguments.second] + arguments.lef]
faults = []
if len({sha256(path) for path in arguments.lef}) > 1:
    faults.append("the abstracts differ")

# SHAPES
# Byte-identical files hold the same shapes. Otherwise each layer of the flattened top cells is compared by XOR.
if sha256(arguments.first) == sha256(arguments.second):
    lines.append("the two dies are byte-identical")
else:
    layouts = []
    for path in (arguments.first, arguments.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu or layouts[0].top_cell().name != layouts[1].top_cell().name:
        faults.append("the dies differ in database unit or top cell")
    infos = sorted({(info.layer, info.datatype) for layout in layouts for info in
                    (layout.get_info(index) for index in layout.layer_indexes())})
    differing = []
    for layer, datatype in infos:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
            regions.append(region)
        xor = regions[0] ^ regions[1]
        if not xor.is_empty():
            box = xor.bbox().to_dtype(layouts[0].dbu)
            differing.append(f"{layer}/{datatype}: {xor.area() * layouts[0].dbu ** 2:.4f} um2 differ within {box}")
    lines.append(f"the files differ; {len(infos)} layers compared by XOR, {len(differing)} differ")
    lines += [f"  {text}" for text in differing]
    if differing:
        faults.append(f"{len(differing)} layers differ")
lines += [f"FAIL drc-die-same: {fault}" for fault in faults]
lines.append(f"{'FAIL' if faults else 'PASS'} drc-die-same: {arguments.second} against {arguments.first}")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)

import argparse
import collections
import hashlib
import json
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Joins the markers of a tiled DRC run into one report of the die")
parser.add_argument("--tiles", required=True, help="tiles.json of the tiled run")
parser.add_argument("--report", required=True, help="lyrdb of the die to write")
parser.add_argument("--record", required=True, help="run record of the die to write")
parser.add_argument("--summary", required=True, help="text summary: pieces, joins and markers by rule")
parser.add_argument("--pieces", help="JSON of the markers made of more than one piece, for the window checks")
parser.add_argument("--no-join", action="store_true",
                    help="bad input: leave the pieces that meet at a tile edge apart")
arguments = parser.parse_args()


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
                sys.exit(f"stitch: {path}: unparsed line {line.strip()!r}")
            record[key] = value
    return record


# RULE NAMES
# The deck names a few rules oddly: M1.S.2 is written under a blank name, and the lines without a comma between name
# and text give both run together. Those take the name from the text, before its colon.
def rule_label(name, description):
    if name.strip() and " " not in name:
        return name
    text = (name if name.strip() else description or "").split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    if not text or " " in text:
        sys.exit(f"stitch: no rule name in category {name!r} ({description!r})")
    return text


with open(arguments.tiles) as stream:
    plan = json.load(stream)
if plan["failed"]:
    sys.exit(f"stitch: FAIL the tiled run has runs that did not finish: {', '.join(plan['failed'])}")
dbu = plan["dbu"]
cuts_x = [round(x / dbu) for x in plan["cuts_x"]]
cuts_y = [round(y / dbu) for y in plan["cuts_y"]]
far = round(1000.0 / dbu)


def ownership(column, row):
    # The outer tiles own everything beyond the die's box on their sides.
    left = cuts_x[column] if column > 0 else cuts_x[0] - far
    right = cuts_x[column + 1] if column < plan["columns"] - 1 else cuts_x[-1] + far
    bottom = cuts_y[row] if row > 0 else cuts_y[0] - far
    top = cuts_y[row + 1] if row < plan["rows"] - 1 else cuts_y[-1] + far
    return db.Box(left, bottom, right, top)


def read_report(path):
    if not os.path.isfile(path):
        sys.exit(f"stitch: FAIL {path} does not exist")
    database = rdb.ReportDatabase("")
    database.load(path)
    if database.top_cell_name != plan["top"]:
        sys.exit(f"stitch: FAIL {path} has the top cell {database.top_cell_name!r}, not {plan['top']!r}")
    categories = {}
    for category in database.each_category():
        categories[category.rdb_id()] = (rule_label(category.name(), category.description), category.name(),
                                         category.description)
    items = []
    for item in database.each_item():
        values = list(item.each_value())
        if len(values) != 1:
            sys.exit(f"stitch: FAIL {path}: an item of {categories[item.category_id()][0]} has {len(values)} values")
        items.append((categories[item.category_id()], values[0]))
    return categories, items


# PIECES
# Polygons and edges are cut to the tile that found them. An edge pair belongs to the tile that holds the centre of
# its box, left and bottom edges included, so that a pair that two tiles both see counts once. A piece keeps the shape
# that it was cut from when that shape lies clear of the window's edge, so whole, because cutting a slanted edge
# puts the cut point on the database grid, and the pieces joined again would differ from the flat marker there.
Piece = collections.namedtuple("Piece", "kind shape tile whole")
pieces = collections.defaultdict(list)
texts = {}
tile_counts = collections.Counter()
for tile in plan["tiles"]:
    box = ownership(tile["column"], tile["row"])
    window = db.DBox.from_s(tile["window"]).to_itype(dbu).enlarged(-1, -1)
    _, items = read_report(tile["report"])
    for (rule, name, description), value in items:
        texts.setdefault(rule, (name, description))
        tile_counts[rule] += 1
        key = (tile["column"], tile["row"])
        if value.is_polygon():
            source = value.polygon().to_itype(dbu)
            whole = source if source.bbox().inside(window) else None
            region = db.Region(source) & db.Region(box)
            pieces[rule] += [Piece("polygon", polygon, key, whole) for polygon in region.each()]
        elif value.is_edge():
            source = value.edge().to_itype(dbu)
            whole = source if source.bbox().inside(window) else None
            clipped = source.clipped(box)
            if clipped is not None:
                pieces[rule].append(Piece("edge", clipped, key, whole))
        elif value.is_edge_pair():
            pair = value.edge_pair().to_itype(dbu)
            centre = pair.bbox().center()
            if box.left <= centre.x < box.right and box.bottom <= centre.y < box.top:
                pieces[rule].append(Piece("edge_pair", pair, key, pair))
        else:
            sys.exit(f"stitch: FAIL {tile['report']}: a marker of {rule} is neither polygon, edge nor edge pair")


# JOINS
# Pieces of one rule join where they meet along a tile edge, over a length and not only at a corner for polygons, and
# end to end on one line for edges. An edge that lies on a tile edge is seen by both tiles and is kept once.
class Sets:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def polygon_spans(polygon, vertical, position):
    spans = []
    for edge in polygon.each_edge():
        if vertical and edge.p1.x == position and edge.p2.x == position and edge.p1.y != edge.p2.y:
            spans.append((min(edge.p1.y, edge.p2.y), max(edge.p1.y, edge.p2.y)))
        elif not vertical and edge.p1.y == position and edge.p2.y == position and edge.p1.x != edge.p2.x:
            spans.append((min(edge.p1.x, edge.p2.x), max(edge.p1.x, edge.p2.x)))
    return spans


def join_polygons(group):
    sets = Sets(len(group))
    for vertical, cuts in ((True, cuts_x[1:-1]), (False, cuts_y[1:-1])):
        for position in cuts:
            low, high = [], []
            for number, piece in enumerate(group):
                box = piece.shape.bbox()
                if (box.left if vertical else box.bottom) == position:
                    high += [(span, number) for span in polygon_spans(piece.shape, vertical, position)]
                if (box.right if vertical else box.top) == position:
                    low += [(span, number) for span in polygon_spans(piece.shape, vertical, position)]
            for (low_start, low_end), first in low:
                for (high_start, high_end), second in high:
                    if min(low_end, high_end) > max(low_start, high_start):
                        sets.join(first, second)
    return sets


def join_edges(group):
    sets = Sets(len(group))
    cut_points_x, cut_points_y = set(cuts_x[1:-1]), set(cuts_y[1:-1])
    ends = collections.defaultdict(list)
    for number, piece in enumerate(group):
        for point in (piece.shape.p1, piece.shape.p2):
            if point.x in cut_points_x or point.y in cut_points_y:
                ends[(point.x, point.y)].append(number)
    for numbers in ends.values():
        for first in numbers:
            for second in numbers:
                if first < second and group[first].tile != group[second].tile:
                    one, other = group[first].shape, group[second].shape
                    if one.is_parallel(other) and one.side_of(other.p1) == 0 and one.side_of(other.p2) == 0:
                        sets.join(first, second)
    return sets


markers = collections.defaultdict(list)
joined = collections.Counter()
for rule, found in sorted(pieces.items()):
    by_kind = collections.defaultdict(list)
    for piece in found:
        by_kind[piece.kind].append(piece)
    for piece in by_kind["edge_pair"]:
        markers[rule].append(("edge_pair", [piece.shape], [piece.tile]))
    if by_kind["edge"]:
        unique = {}
        for piece in by_kind["edge"]:
            shape = piece.shape if (piece.shape.p1.x, piece.shape.p1.y) <= (piece.shape.p2.x, piece.shape.p2.y) \
                else piece.shape.swapped_points()
            unique.setdefault((shape.p1.x, shape.p1.y, shape.p2.x, shape.p2.y), piece)
        by_kind["edge"] = list(unique.values())
    for kind, join in (("polygon", join_polygons), ("edge", join_edges)):
        group = by_kind[kind]
        if not group:
            continue
        sets = join(group) if not arguments.no_join else Sets(len(group))
        members = collections.defaultdict(list)
        for number in range(len(group)):
            members[sets.find(number)].append(group[number])
        for parts in members.values():
            tiles = sorted({piece.tile for piece in parts})
            wholes = [piece.whole for piece in parts if piece.whole is not None]
            if len(parts) > 1 and wholes:
                shapes = [wholes[0]]
            elif kind == "polygon":
                shapes = list(db.Region([piece.shape for piece in parts]).merged().each())
            else:
                points = sorted({(point.x, point.y) for piece in parts for point in (piece.shape.p1, piece.shape.p2)})
                shapes = [db.Edge(db.Point(*points[0]), db.Point(*points[-1]))]
            if len(parts) > 1:
                joined[rule] += 1
            markers[rule].append((kind, shapes, tiles))

# WHOLE-DIE RUNS
whole_counts = collections.Counter()
for run in plan["whole"]:
    categories, items = read_report(run["report"])
    for (rule, name, description), value in items:
        if rule not in run["rules"]:
            sys.exit(f"stitch: FAIL {run['report']} has a marker of {rule}, which its run does not hold")
        texts.setdefault(rule, (name, description))
        whole_counts[rule] += 1
        if value.is_polygon():
            markers[rule].append(("polygon", [value.polygon().to_itype(dbu)], []))
        elif value.is_edge():
            markers[rule].append(("edge", [value.edge().to_itype(dbu)], []))
        elif value.is_edge_pair():
            markers[rule].append(("edge_pair", [value.edge_pair().to_itype(dbu)], []))
        else:
            sys.exit(f"stitch: FAIL {run['report']}: a marker of {rule} is neither polygon, edge nor edge pair")
    for category in categories.values():
        texts.setdefault(category[0], category[1:])
    if set(pieces) & set(run["rules"]):
        sys.exit(f"stitch: FAIL the tiles report {sorted(set(pieces) & set(run['rules']))}, which run on the whole die")

# The tiles' own categories, with those that found nothing, so that the rule list is the deck's.
for tile in plan["tiles"][:1]:
    for category in read_report(tile["report"])[0].values():
        texts.setdefault(category[0], category[1:])

# REPORT
database = rdb.ReportDatabase("DRC of the whole die")
database.top_cell_name = plan["top"]
cell = database.create_cell(plan["top"])
for rule in sorted(texts):
    name, description = texts[rule]
    category = database.create_category(name)
    category.description = description
    for kind, shapes, tiles in markers.get(rule, []):
        item = database.create_item(cell.rdb_id(), category.rdb_id())
        for shape in shapes:
            item.add_value(shape.to_dtype(dbu))
database.save(arguments.report)

# RECORD
# The run's figures: the longest of its runs, their sum and the largest memory of one run, which with the count of
# runs at a time bounds the memory of the whole.
runs = plan["whole"] + plan["tiles"]
elapsed = [float(run["elapsed_s"]) for run in runs if run["elapsed_s"] not in ("-", "")]
memory = [float(run["peak_memory_mib"]) for run in runs if run["peak_memory_mib"] not in ("-", "")]
waits = [float(run["slot_wait_s"]) for run in runs if run.get("slot_wait_s", "-") not in ("-", "")]
first = read_record(os.path.splitext(plan["tiles"][0]["report"])[0] + ".run")
record = {
    "gds": plan["gds"],
    "gds_sha256": plan["gds_sha256"],
    "source": plan["source"],
    "source_sha256": plan["source_sha256"],
    "deck": first["deck"],
    "deck_sha256": first["deck_sha256"],
    "klayout": first["klayout"],
    "threads": f"{plan['jobs']} runs of 1 thread at a time",
    "threads_line": first["threads_line"],
    "command": f"scripts/drc_die_tiles.py, {plan['columns']} x {plan['rows']} tiles of {plan['tile_um']} um at most "
               f"with a halo of {plan['halo_um']} um; whole die: "
               + "; ".join(f"{run['name']} ({', '.join(run['rules'])})" for run in plan["whole"])
               + f"; each run as {first['command']}",
    "started": plan["started"],
    "elapsed_s": f"{plan['elapsed_s']:.1f}",
    "calls": "; ".join(f"{call['started']} {call['elapsed_s']} s with {call['jobs']} at a time"
                       + (f", {', '.join(call['failed'])} failed" if call["failed"] else "")
                       for call in plan.get("invocations", [])) or "one",
    "cpu_sum_s": f"{sum(elapsed):.1f}",
    "longest_run_s": f"{max(elapsed):.1f}",
    "slot_wait_sum_s": f"{sum(waits):.1f}" if waits else "not recorded",
    "peak_memory_mib": f"{max(memory):.0f}",
    "exit_status": 0,
    "result": "finished",
}
with open(arguments.record, "w") as stream:
    for key, value in record.items():
        stream.write(f"{key}: {value}\n")

# SUMMARY
lines = [f"Stitched DRC of {plan['top']} from {arguments.tiles}",
         f"die {plan['gds']} (sha256 {plan['gds_sha256'][:12]}), source {plan['source']} "
         f"(sha256 {plan['source_sha256'][:12]})",
         f"{plan['columns']} x {plan['rows']} tiles, halo {plan['halo_um']} um, {plan['jobs']} runs at a time, "
         f"{plan['elapsed_s']:.0f} s from start to end of the last call, {sum(elapsed):.0f} s in all runs, longest run "
         f"{max(elapsed):.0f} s, largest run {max(memory):.0f} MiB",
         "joining " + ("left out (bad input)" if arguments.no_join else "on"), "",
         f"{'rule':<24} {'tiles':>8} {'pieces':>8} {'joined':>8} {'whole':>8} {'markers':>8}"]
for rule in sorted(texts):
    lines.append(f"{rule:<24} {tile_counts[rule]:>8} {len(pieces.get(rule, [])):>8} {joined[rule]:>8} "
                 f"{whole_counts[rule]:>8} {len(markers.get(rule, [])):>8}")
lines.append(f"{'all':<24} {sum(tile_counts.values()):>8} {sum(len(found) for found in pieces.values()):>8} "
             f"{sum(joined.values()):>8} {sum(whole_counts.values()):>8} "
             f"{sum(len(found) for found in markers.values()):>8}")
with open(arguments.summary, "w") as stream:
    stream.write("\n".join(lines) + "\n")

if arguments.pieces:
    straddling = [{"rule": rule, "kind": kind, "tiles": tiles,
                   "box": str(db.Region([shape for shape in shapes]).bbox().to_dtype(dbu)) if kind == "polygon"
                   else str(shapes[0].bbox().to_dtype(dbu))}
                  for rule, found in sorted(markers.items()) for kind, shapes, tiles in found if len(tiles) > 1]
    with open(arguments.pieces, "w") as stream:
        json.dump(straddling, stream, indent=1)
print(f"stitch: {arguments.report}, {sum(len(found) for found in markers.values())} markers of "
      f"{len(markers)} rules, {sum(joined.values())} joined from pieces at tile edges")

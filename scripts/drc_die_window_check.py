import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

import drc_die_slots

parser = argparse.ArgumentParser(description="Holds the stitched markers of a tiled DRC run equal to a flat run of "
                                             "the deck, by rule and place, on windows across tile edges")
parser.add_argument("--tiles", required=True, help="tiles.json of the tiled run")
parser.add_argument("--stitched", required=True, help="the run's stitched lyrdb")
parser.add_argument("--pieces", required=True, help="the stitch's list of markers joined from pieces")
parser.add_argument("--out", required=True, help="folder for the flat runs and the report")
parser.add_argument("--size-um", type=float, default=12.0, help="side of a window")
parser.add_argument("--margin-um", type=float, default=10.0, help="die read around a window by its flat run")
parser.add_argument("--deck", required=True)
parser.add_argument("--runner", required=True)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--memory-gb", type=float, default=4.0)
parser.add_argument("--timeout", type=float, default=3600)
parser.add_argument("--flat-report", help="the deck's flat run on the whole die, to compare on the whole die too")
parser.add_argument("--label", default="", help="name of the check in its verdict")
drc_die_slots.add_arguments(parser)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

with open(arguments.tiles) as stream:
    plan = json.load(stream)
with open(arguments.pieces) as stream:
    straddling = json.load(stream)
dbu = plan["dbu"]
whole_rules = {rule for run in plan["whole"] for rule in run["rules"]}
if arguments.margin_um < plan["halo_um"]:
    sys.exit(f"windows: a margin of {arguments.margin_um} um is less than the tiles' halo")


def rule_label(name, description):
    if name.strip() and " " not in name:
        return name
    text = (name if name.strip() else description or "").split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


def read_markers(path, whole=False):
    database = rdb.ReportDatabase("")
    database.load(path)
    labels = {category.rdb_id(): rule_label(category.name(), category.description)
              for category in database.each_category()}
    markers = collections.defaultdict(list)
    for item in database.each_item():
        rule = labels[item.category_id()]
        if rule in whole_rules and not whole:
            continue
        shapes = []
        for value in item.each_value():
            if value.is_polygon():
                shapes.append(("polygon", value.polygon().to_itype(dbu)))
            elif value.is_edge():
                shapes.append(("edge", value.edge().to_itype(dbu)))
            elif value.is_edge_pair():
                shapes.append(("edge_pair", value.edge_pair().to_itype(dbu)))
            else:
                sys.exit(f"windows: FAIL {path}: a marker of {rule} is neither polygon, edge nor edge pair")
        markers[rule].append(shapes)
    return markers, set(labels.values()) - (set() if whole else whole_rules)


# WINDOWS
# One window on the corner of four tiles near the die's centre, one on the first marker (by rule and place) that the
# stitch joined from pieces of two tiles, and one on the middle of a tile edge away from the other two.
cuts_x, cuts_y = plan["cuts_x"], plan["cuts_y"]
half = arguments.size_um / 2
die = db.DBox.from_s(plan["die"])
windows = []
inner_x = cuts_x[1:-1] or [die.center().x]
inner_y = cuts_y[1:-1] or [die.center().y]
corner = (min(inner_x, key=lambda x: abs(x - die.center().x)), min(inner_y, key=lambda y: abs(y - die.center().y)))
windows.append(("tile corner", db.DBox(corner[0] - half, corner[1] - half, corner[0] + half, corner[1] + half)))
joined = sorted(straddling, key=lambda marker: (marker["rule"], db.DBox.from_s(marker["box"]).left,
                                                 db.DBox.from_s(marker["box"]).bottom))
joined = [marker for marker in joined if not windows[0][1].overlaps(db.DBox.from_s(marker["box"]))] or joined
if not joined:
    sys.exit("windows: FAIL the stitch joined no marker from pieces, so no window straddles one")
centre = db.DBox.from_s(joined[0]["box"]).center()
windows.append((f"joined {joined[0]['rule']} marker",
                db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)))
if len(cuts_x) > 2:
    x = cuts_x[-2]
    y = (cuts_y[-2] + cuts_y[-1]) / 2 if len(cuts_y) > 2 else die.center().y
else:
    x, y = (cuts_x[0] + cuts_x[1]) / 2, cuts_y[-2]
windows.append(("tile edge", db.DBox(x - half, y - half, x + half, y + half)))


# FLAT RUNS
# Each window's flat run reads the die within its margin, so that every marker inside the window is whole and exact.
# A run made from the same die, window and runner is kept.
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def flat_run(number, window):
    read = window.enlarged(arguments.margin_um, arguments.margin_um)
    report = os.path.join(arguments.out, f"window{number}.lyrdb")
    key = f"{plan['gds_sha256']} {read} {','.join(sorted(whole_rules))} {sha256(arguments.runner)}"
    key_path = os.path.join(arguments.out, f"window{number}.key")
    if os.path.isfile(report) and os.path.isfile(key_path) and open(key_path).read() == key:
        return report
    command = ["prlimit", f"--as={int(arguments.memory_gb * (1 << 30))}", sys.executable,
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_die_deck.py"),
               "--gds", plan["gds"], "--source", plan["source"], "--report", report, "--deck", arguments.deck,
               "--runner", arguments.runner, "--klayout", arguments.klayout, "--threads", "1",
               "--timeout", str(arguments.timeout), "--define", f"window={read}",
               "--define", f"halo={arguments.margin_um}", "--define", "skip=" + ",".join(sorted(whole_rules))]
    command += drc_die_slots.forward(arguments)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"windows: FAIL the flat run of window {number} failed: {result.stdout[-2000:]}")
    with open(key_path, "w") as stream:
        stream.write(key)
    return report


with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    reports = list(pool.map(lambda entry: flat_run(entry[0], entry[1][1]), enumerate(windows, 1)))


# COMPARISON
# Within a window, polygons and edges are cut to it and compared as shapes, edge pairs by the centre of their box.
# A marker counts in a window when any of it lies there, so a marker that the stitch left in two pieces counts twice.
def in_window(markers, box):
    shapes = collections.defaultdict(lambda: {"polygon": db.Region(), "edge": db.Edges(), "edge_pair": set()})
    counts = collections.Counter()
    for rule, found in markers.items():
        for marker in found:
            inside = False
            for kind, shape in marker:
                if kind == "polygon":
                    part = db.Region(shape) & db.Region(box)
                    if not part.is_empty():
                        shapes[rule]["polygon"] += part
                        inside = True
                elif kind == "edge":
                    part = shape.clipped(box)
                    if part is not None and part.length() > 0:
                        shapes[rule]["edge"].insert(part)
                        inside = True
                else:
                    centre = shape.bbox().center()
                    if box.left <= centre.x < box.right and box.bottom <= centre.y < box.top:
                        shapes[rule]["edge_pair"].add(str(shape.normalized()))
                        inside = True
            if inside:
                counts[rule] += 1
    return shapes, counts


def compare(tiled, flat, box):
    tiled_shapes, tiled_counts = in_window(tiled, box)
    flat_shapes, flat_counts = in_window(flat, box)
    rows, faults = [], []
    for rule in sorted(set(tiled_counts) | set(flat_counts)):
        one, other = tiled_shapes[rule], flat_shapes[rule]
        area = (one["polygon"] ^ other["polygon"]).area()
        length = (one["edge"].merged() ^ other["edge"].merged()).length()
        pairs = len(one["edge_pair"] ^ other["edge_pair"])
        same = tiled_counts[rule] == flat_counts[rule] and area == 0 and length == 0 and pairs == 0
        rows.append((rule, tiled_counts[rule], flat_counts[rule], area * dbu * dbu, length * dbu, pairs, same))
        if not same:
            faults.append(rule)
    return rows, faults


tiled, tiled_rules = read_markers(arguments.stitched)
lines = [f"Tiled against flat: {plan['top']}, {arguments.stitched}",
         f"die {plan['gds']} (sha256 {plan['gds_sha256'][:12]}), {plan['columns']} x {plan['rows']} tiles, halo "
         f"{plan['halo_um']} um; each window's flat run reads {arguments.margin_um} um around it",
         f"whole-die rules left out of the comparison: {', '.join(sorted(whole_rules))}", ""]
failed = []
straddles = 0
for number, ((label, box), report) in enumerate(zip(windows, reports), 1):
    flat, _ = read_markers(report)
    rows, faults = compare(tiled, flat, box.to_itype(dbu))
    crossing = [marker for marker in straddling if marker["rule"] not in whole_rules
                and box.overlaps(db.DBox.from_s(marker["box"]))]
    straddles += len(crossing)
    cut_lines = [x for x in cuts_x[1:-1] if box.left < x < box.right] + [y for y in cuts_y[1:-1]
                                                                          if box.bottom < y < box.top]
    lines += [f"window {number} ({label}): {box}, {len(cut_lines)} tile edges through it, "
              f"{len(crossing)} markers joined from pieces",
              f"  flat run {report}",
              f"  {'rule':<24} {'tiled':>7} {'flat':>7} {'area um2':>10} {'length um':>10} {'pairs':>6}"]
    lines += [f"  {rule:<24} {one:>7} {other:>7} {area:>10.6f} {length:>10.4f} {pairs:>6}"
              + ("" if same else "  DIFFERS") for rule, one, other, area, length, pairs, same in rows]
    if not rows:
        lines.append("  no markers in either")
    lines.append(f"  {'FAIL' if faults else 'pass'} window {number}: "
                 + (f"differs in {', '.join(faults)}" if faults else f"{sum(row[1] for row in rows)} markers alike"))
    if faults:
        failed.append(f"window {number} differs in {', '.join(faults)}")
    lines.append("")
if straddles == 0:
    failed.append("no window holds a marker that straddles a tile edge")

# WHOLE DIE
# A flat run of the whole die, made from the same die file, is compared everywhere and in every rule, the whole-die
# runs' rules included.
if arguments.flat_report:
    flat_record = {}
    with open(os.path.splitext(arguments.flat_report)[0] + ".run") as stream:
        for line in stream:
            key, _, value = line.rstrip("\n").partition(": ")
            flat_record[key] = value
    if flat_record.get("gds_sha256") != plan["gds_sha256"] or flat_record.get("result") != "finished":
        sys.exit(f"windows: FAIL {arguments.flat_report} is not a finished run on the same die")
    tiled, tiled_rules = read_markers(arguments.stitched, whole=True)
    flat, flat_rules = read_markers(arguments.flat_report, whole=True)
    rows, faults = compare(tiled, flat, db.DBox.from_s(plan["die"]).enlarged(1000, 1000).to_itype(dbu))
    lines += [f"whole die against {arguments.flat_report}, {flat_record['elapsed_s']} s with "
              f"{flat_record['threads']} threads, started {flat_record['started']}",
              f"  {'rule':<24} {'tiled':>7} {'flat':>7} {'area um2':>10} {'length um':>10} {'pairs':>6}"]
    lines += [f"  {rule:<24} {one:>7} {other:>7} {area:>10.6f} {length:>10.4f} {pairs:>6}"
              + ("" if same else "  DIFFERS") for rule, one, other, area, length, pairs, same in rows]
    if tiled_rules != flat_rules:
        faults.append(f"rule lists differ ({sorted(tiled_rules ^ flat_rules)})")
    lines.append(f"  {'FAIL' if faults else 'pass'} whole die: "
                 + (f"differs in {', '.join(faults)}" if faults else f"{sum(row[1] for row in rows)} markers alike"))
    if faults:
        failed.append(f"the whole die differs from the flat run in {', '.join(faults)}")

lines += [f"FAIL {fault}" for fault in failed]
lines.append(f"{'FAIL' if failed else 'PASS'} drc-die-tiles {arguments.label or plan['top']}: {len(windows)} windows, "
             f"{straddles} markers joined across a tile edge in them")
with open(os.path.join(arguments.out, "windows.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if line.startswith(("FAIL", "PASS", "  FAIL", "  pass", "window"))))
sys.exit(1 if failed else 0)

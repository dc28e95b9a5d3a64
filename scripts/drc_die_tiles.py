import argparse
import concurrent.futures
import datetime
import hashlib
import json
import math
import os
import subprocess
import sys
import time

import klayout.db as db

import drc_die_slots

parser = argparse.ArgumentParser(description="Runs the DRC deck on a die cut into tiles, each tile with its halo")
parser.add_argument("--gds", required=True, help="the die as the deck reads it")
parser.add_argument("--source", required=True, help="the GDS that the die was made from, for the record")
parser.add_argument("--out", required=True, help="folder for the tiles' reports and tiles.json")
parser.add_argument("--tile-um", type=float, required=True)
parser.add_argument("--halo-um", type=float, required=True)
parser.add_argument("--whole", action="append", default=[], metavar="NAME=RULES",
                    help="a run of these rules (comma-separated) on the whole die; the tiles leave them out")
parser.add_argument("--jobs", type=int, required=True, help="tiles run at a time, one thread each")
parser.add_argument("--memory-gb", type=float, required=True, help="address space of each tile's run")
parser.add_argument("--whole-memory-gb", type=float, required=True, help="address space of each whole-die run")
parser.add_argument("--deck", required=True)
parser.add_argument("--runner", required=True)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--timeout", type=float, required=True, help="seconds for each tile")
drc_die_slots.add_arguments(parser)
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_record(path):
    record = {}
    if os.path.isfile(path):
        with open(path) as stream:
            for line in stream:
                key, _, value = line.rstrip("\n").partition(": ")
                record[key] = value
    return record


if arguments.jobs < 1 or arguments.tile_um <= 2 * arguments.halo_um or arguments.halo_um < 0:
    sys.exit(f"tiles: {arguments.jobs} jobs, tiles of {arguments.tile_um} um with a halo of {arguments.halo_um} um")

# GRID
# The cut lines fall on the database grid and split the die's box into equal tiles no larger than asked.
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
columns = max(1, math.ceil(die.width() * dbu / arguments.tile_um))
rows = max(1, math.ceil(die.height() * dbu / arguments.tile_um))
cuts_x = [die.left + round(index * die.width() / columns) for index in range(columns + 1)]
cuts_y = [die.bottom + round(index * die.height() / rows) for index in range(rows + 1)]
halo = round(arguments.halo_um / dbu)
gds_sha256 = sha256(arguments.gds)

tiles = []
for row in range(rows):
    for column in range(columns):
        core = db.Box(cuts_x[column], cuts_y[row], cuts_x[column + 1], cuts_y[row + 1])
        name = f"c{column:02d}_r{row:02d}"
        tiles.append({"name": name, "column": column, "row": row, "core": str(core.to_dtype(dbu)),
                      "window": str(core.enlarged(halo, halo).to_dtype(dbu)),
                      "report": os.path.join(arguments.out, f"{name}.lyrdb")})
os.makedirs(arguments.out, exist_ok=True)

# WHOLE-DIE RUNS
# Rules that reach further than the halo run on the whole die, each set in a run of its own, and go first because
# they take longest.
whole = []
for text in arguments.whole:
    name, _, rules = text.partition("=")
    if not name or not rules:
        sys.exit(f"tiles: {text!r} is not NAME=RULES")
    whole.append({"name": name, "rules": rules.split(","), "window": "",
                  "report": os.path.join(arguments.out, f"{name}.lyrdb")})
skip = ",".join(rule for run in whole for rule in run["rules"])


# RUNS
# A tile whose report was made from the same die, window, halo and rule list is kept from an earlier run.
def run_tile(tile):
    record_path = os.path.splitext(tile["report"])[0] + ".run"
    rules = ",".join(tile["rules"]) if "rules" in tile else skip
    key = f"{gds_sha256} {tile['window']} {arguments.halo_um} {rules} {sha256(arguments.runner)}"
    key_path = os.path.splitext(tile["report"])[0] + ".key"
    if (os.path.isfile(tile["report"]) and read_record(record_path).get("result") == "finished"
            and os.path.isfile(key_path) and open(key_path).read() == key):
        return tile, True, 0
    memory = arguments.whole_memory_gb if "rules" in tile else arguments.memory_gb
    command = ["prlimit", f"--as={int(memory * (1 << 30))}", sys.executable,
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_die_deck.py"),
               "--gds", arguments.gds, "--source", arguments.source, "--report", tile["report"],
               "--deck", arguments.deck, "--runner", arguments.runner, "--klayout", arguments.klayout,
               "--threads", "1", "--timeout", str(arguments.timeout)] + drc_die_slots.forward(arguments)
    if "rules" in tile:
        command += ["--define", f"only={rules}"]
    else:
        command += ["--define", f"window={tile['window']}", "--define", f"halo={arguments.halo_um}"]
        if skip:
            command += ["--define", f"skip={skip}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode == 0:
        with open(key_path, "w") as stream:
            stream.write(key)
    return tile, False, result.returncode


started = datetime.datetime.now().astimezone()
clock = time.monotonic()
print(f"tiles: {arguments.gds}, {columns} x {rows} tiles with a halo of {arguments.halo_um} um, "
      f"{arguments.jobs} at a time", flush=True)
failed = []
with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for tile, reused, status in pool.map(run_tile, whole + tiles):
        record = read_record(os.path.splitext(tile["report"])[0] + ".run")
        tile.update({"elapsed_s": record.get("elapsed_s", "-"), "peak_memory_mib": record.get("peak_memory_mib", "-"),
                     "slot_wait_s": record.get("slot_wait_s", "-"), "result": record.get("result", "no record"),
                     "reused": reused})
        if status != 0 or record.get("result") != "finished":
            failed.append(tile["name"])
        print(f"tiles: {tile['name']} {'kept' if reused else 'ran'} in {tile['elapsed_s']} s, "
              f"{tile['peak_memory_mib']} MiB, {tile['result']}", flush=True)
elapsed = time.monotonic() - clock

# An earlier call on the same die, whose runs this one kept, stays in the record.
invocations = []
plan_path = os.path.join(arguments.out, "tiles.json")
if os.path.isfile(plan_path):
    with open(plan_path) as stream:
        earlier = json.load(stream)
    if earlier.get("gds_sha256") == gds_sha256:
        invocations = earlier.get("invocations") or [{key: earlier[key] for key in ("started", "elapsed_s", "jobs",
                                                                                     "failed")}]
invocations.append({"started": started.isoformat(timespec="seconds"), "elapsed_s": round(elapsed, 1),
                    "jobs": arguments.jobs, "failed": failed})

plan = {"gds": arguments.gds, "gds_sha256": gds_sha256, "source": arguments.source,
        "source_sha256": sha256(arguments.source), "top": top.name, "dbu": dbu, "die": str(die.to_dtype(dbu)),
        "tile_um": arguments.tile_um, "halo_um": arguments.halo_um, "whole": whole, "columns": columns,
        "rows": rows, "cuts_x": [x * dbu for x in cuts_x], "cuts_y": [y * dbu for y in cuts_y],
        "jobs": arguments.jobs, "memory_gb": arguments.memory_gb, "whole_memory_gb": arguments.whole_memory_gb,
        "started": started.isoformat(timespec="seconds"), "elapsed_s": round(elapsed, 1), "failed": failed,
        "invocations": invocations, "tiles": tiles}
with open(plan_path, "w") as stream:
    json.dump(plan, stream, indent=1)
if failed:
    sys.exit(f"tiles: FAIL {len(failed)} of {len(whole + tiles)} runs did not finish: {', '.join(failed)}")
print(f"tiles: {len(whole)} whole-die runs and {len(tiles)} tiles in {elapsed:.0f} s, "
      f"{os.path.join(arguments.out, 'tiles.json')}")

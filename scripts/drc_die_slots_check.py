import argparse
import glob
import os
import shutil
import subprocess
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Starts several tiled DRC runs at once and counts their KLayout runs")
parser.add_argument("--out", required=True)
parser.add_argument("--invocations", type=int, required=True)
parser.add_argument("--slots", type=int, required=True, help="the pool's size, which each invocation asks for whole")
parser.add_argument("--slots-dir", required=True)
parser.add_argument("--split-pool", action="store_true",
                    help="give each invocation a pool folder of its own, which the check must fail on")
parser.add_argument("--deck", required=True)
parser.add_argument("--runner", required=True)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--whole", action="append", default=[], metavar="NAME=RULES")
parser.add_argument("--timeout", type=float, default=600, help="seconds for the whole check")
arguments = parser.parse_args()

if arguments.invocations < 2 or arguments.slots < 1:
    sys.exit(f"slots check: {arguments.invocations} invocations of {arguments.slots} slots")
out = os.path.abspath(arguments.out)
shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)

# SMALL DIE
# An 8 um square of M1 and M2 lines, cut into 2 x 2 tiles of 5 um with the flow's halo of 2 um. A run takes about
# 5 s, long enough for the sampling below.
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("slots_check")
for index in range(20):
    top.shapes(layout.layer(19, 0)).insert(db.DBox(index * 0.4, 0, index * 0.4 + 0.072, 8))
    top.shapes(layout.layer(20, 0)).insert(db.DBox(0, index * 0.4, 8, index * 0.4 + 0.072))
gds = os.path.join(out, "small.gds")
layout.write(gds)

# INVOCATIONS
# Every invocation runs as many tiles at a time as the pool holds, as a make of its own would.
tiles_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_die_tiles.py")
processes = []
for number in range(arguments.invocations):
    folder = os.path.join(out, f"invocation{number}")
    pool = os.path.join(folder, "pool") if arguments.split_pool else arguments.slots_dir
    command = [sys.executable, tiles_script, "--gds", gds, "--source", gds, "--out", os.path.join(folder, "tiles"),
               "--tile-um", "5", "--halo-um", "2", "--jobs", str(arguments.slots), "--memory-gb", "4",
               "--whole-memory-gb", "4", "--deck", arguments.deck, "--runner", arguments.runner,
               "--klayout", arguments.klayout, "--timeout", "300", "--slots", str(arguments.slots),
               "--slots-dir", pool]
    for run in arguments.whole:
        command += ["--whole", run]
    os.makedirs(folder)
    log = open(os.path.join(folder, "tiles.log"), "w")
    processes.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log))


# SAMPLING
# A KLayout run of this check is a process that is given the small die as in_gds. Its program name is not tested,
# since the klayout command can be a script that execs a binary of another name.
def runs_alive():
    alive = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/cmdline", "rb") as stream:
                words = stream.read().decode(errors="replace").split("\0")
        except OSError:
            continue
        if f"in_gds={gds}" in words:
            alive.append(int(entry))
    return alive


most = 0
seen = set()
samples = 0
clock = time.monotonic()
while any(process.poll() is None for process, _ in processes):
    if time.monotonic() - clock > arguments.timeout:
        for process, _ in processes:
            process.kill()
        sys.exit(f"FAIL drc-die-slots: the invocations did not end in {arguments.timeout:.0f} s")
    alive = runs_alive()
    seen.update(alive)
    most = max(most, len(alive))
    samples += 1
    time.sleep(0.02)
elapsed = time.monotonic() - clock

# VERDICT
# Every invocation must have run all its tiles, or the count means nothing.
failed = 0
for number, (process, log) in enumerate(processes):
    log.close()
    if process.returncode != 0:
        print(f"FAIL drc-die-slots: invocation {number} ended with {process.returncode}, see "
              f"{os.path.join(out, f'invocation{number}', 'tiles.log')}")
        failed = 1
records = glob.glob(os.path.join(out, "invocation*", "tiles", "*.run"))
waits = []
for path in records:
    with open(path) as stream:
        record = dict(line.rstrip("\n").partition(": ")[::2] for line in stream)
    if "slot_wait_s" not in record:
        print(f"FAIL drc-die-slots: {path} notes no wait for slots")
        failed = 1
        continue
    waits.append(float(record["slot_wait_s"]))
pools = "a pool folder for each invocation" if arguments.split_pool else f"the pool in {arguments.slots_dir}"
print(f"drc-die-slots: {arguments.invocations} invocations of {arguments.slots} runs at a time, {pools}; "
      f"{len(records)} runs in {elapsed:.0f} s, {len(seen)} KLayout runs seen in {samples} samples, "
      f"{sum(waits):.0f} s of waiting for slots in all")
if failed or len(seen) != len(records):
    sys.exit(f"FAIL drc-die-slots: {len(seen)} KLayout runs seen for {len(records)} run records")
if most != arguments.slots:
    sys.exit(f"FAIL drc-die-slots: at most {most} KLayout runs at once, where the pool holds {arguments.slots}")
print(f"PASS drc-die-slots: at most {most} KLayout runs at once, the pool's {arguments.slots}")

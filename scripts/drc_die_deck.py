import argparse
import datetime
import hashlib
import os
import resource
import shlex
import subprocess
import sys
import time

import drc_die_slots

parser = argparse.ArgumentParser(description="Runs the flow's KLayout DRC deck on one GDS and records the run")
parser.add_argument("--gds", required=True)
parser.add_argument("--report", required=True, help="lyrdb to write; it appears only when the run finished")
parser.add_argument("--deck", required=True)
parser.add_argument("--runner", required=True, help="the DRC script that runs the deck with the thread cap")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--timeout", type=float, default=0, help="seconds, 0 for none")
parser.add_argument("--source", help="the GDS that this one was derived from, for the record")
parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                    help="a further variable for the runner: window, halo, only or skip")
drc_die_slots.add_arguments(parser)
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


for path in (arguments.gds, arguments.deck, arguments.runner):
    if not os.path.isfile(path):
        sys.exit(f"deck: no file {path}")
if not 1 <= arguments.threads <= arguments.slots:
    sys.exit(f"deck: {arguments.threads} threads, with {arguments.slots} slots on the machine")

log_path = os.path.splitext(arguments.report)[0] + ".log"
record_path = os.path.splitext(arguments.report)[0] + ".run"
partial = arguments.report + ".part"
for stale in (arguments.report, partial, record_path):
    if os.path.exists(stale):
        os.remove(stale)

command = [arguments.klayout, "-b",
           "-rd", f"deck={os.path.abspath(arguments.deck)}",
           "-rd", f"in_gds={os.path.abspath(arguments.gds)}",
           "-rd", f"report_file={os.path.abspath(partial)}",
           "-rd", f"threads={arguments.threads}"]
for definition in arguments.define:
    if "=" not in definition:
        sys.exit(f"deck: {definition!r} is not NAME=VALUE")
    command += ["-rd", definition]
command += ["-r", os.path.abspath(arguments.runner)]

# RUN
# The time-out counts from KLayout's start, not from the wait for slots.
timed_out = False
with drc_die_slots.Slots(arguments.threads, arguments.slots, arguments.slots_dir) as slots:
    started = datetime.datetime.now().astimezone()
    clock = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, pass_fds=slots.descriptors)
        try:
            status = process.wait(timeout=arguments.timeout or None)
        except subprocess.TimeoutExpired:
            process.kill()
            status = process.wait()
            timed_out = True
    elapsed = time.monotonic() - clock
peak_kib = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss

with open(log_path, errors="replace") as log:
    lines = log.read().splitlines()
finished = any(line.startswith("drc_die_run: the deck ran to its end") for line in lines)
asked = [line for line in lines if line.startswith("drc_die_run: the deck asks for")]

# RECORD
faults = []
if timed_out:
    faults.append(f"timed out after {arguments.timeout:.0f} s")
if status != 0:
    faults.append(f"exit status {status}")
if not finished:
    faults.append("the deck did not reach its end")
if not os.path.isfile(partial):
    faults.append("no report written")
record = {
    "gds": arguments.gds,
    "gds_sha256": sha256(arguments.gds),
    "source": arguments.source or arguments.gds,
    "source_sha256": sha256(arguments.source) if arguments.source else sha256(arguments.gds),
    "deck": arguments.deck,
    "deck_sha256": sha256(arguments.deck),
    "klayout": subprocess.run([arguments.klayout, "-v"], capture_output=True, text=True).stdout.strip(),
    "threads": arguments.threads,
    "threads_line": asked[-1] if asked else "none",
    "command": " ".join(shlex.quote(part) for part in command),
    "started": started.isoformat(timespec="seconds"),
    "elapsed_s": f"{elapsed:.1f}",
    "slots": slots.describe(),
    "slot_wait_s": f"{slots.wait_s:.1f}",
    "peak_memory_mib": f"{peak_kib / 1024:.0f}",
    "exit_status": status,
    "result": "finished" if not faults else "FAILED: " + "; ".join(faults),
}
with open(record_path, "w") as stream:
    for key, value in record.items():
        stream.write(f"{key}: {value}\n")

if faults:
    print(f"deck: {arguments.gds}: " + "; ".join(faults) + f", see {log_path}")
    for line in lines[-15:]:
        print("  " + line)
    sys.exit(1)
os.replace(partial, arguments.report)
print(f"deck: {arguments.gds} in {elapsed:.0f} s with {arguments.threads} threads, {arguments.report}")

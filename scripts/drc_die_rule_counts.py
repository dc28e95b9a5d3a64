import argparse
import collections
import hashlib
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="Sets the classed DRC markers of a level beside those of an earlier "
                                             "release of the level, rule by rule, and checks every rule's cause, "
                                             "its places and the cause of every rise outside the library class")
parser.add_argument("--level", required=True, help="the die's top cell")
parser.add_argument("--run", required=True, help="whole-die run folder of the layout under test")
parser.add_argument("--classes", required=True, help="its classes report")
parser.add_argument("--places", required=True, help="its classes places file")
parser.add_argument("--base-run", required=True, help="whole-die run folder of the earlier release")
parser.add_argument("--base-classes", required=True)
parser.add_argument("--base-places", required=True)
parser.add_argument("--causes", required=True, help="causes, places and rises of the layout under test")
parser.add_argument("--label", default="new", help="name of the layout under test in the table")
parser.add_argument("--base-label", default="base")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

PLACE_REACH_UM = 0.5


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(text):
    line = f"FAIL drc-die-rule-counts {arguments.level}: {text}"
    with open(arguments.report, "w") as stream:
        stream.write(line + "\n")
    print(line)
    sys.exit(1)


# RUN RECORD
# The run must have ended, and the GDS that it read must still hold the content that it read.
def read_run(folder):
    record_path = os.path.join(folder, "die.run")
    if not os.path.isfile(record_path):
        fail(f"no whole-die run in {folder} ({record_path} does not exist)")
    record = {}
    with open(record_path) as stream:
        for line in stream:
            key, separator, value = line.rstrip("\n").partition(": ")
            if not separator:
                fail(f"{record_path}: unparsed line {line.strip()!r}")
            record[key] = value
    for key in ("source", "source_sha256", "gds_sha256", "result", "started", "elapsed_s", "threads"):
        if key not in record:
            fail(f"{record_path} has no {key}")
    if record["result"] != "finished":
        fail(f"the run in {folder} did not finish: {record['result']}")
    if not os.path.isfile(record["source"]):
        fail(f"{record['source']}, the GDS of {folder}, does not exist")
    if sha256(record["source"]) != record["source_sha256"]:
        fail(f"{record['source']} has changed since {folder} was run")
    with open(os.path.join(folder, "layout.json")) as stream:
        top = json.load(stream)["top"]
    if top != arguments.level:
        fail(f"{folder} holds {top}, not {arguments.level}")
    return record


# CLASSES REPORT
# The report's second line names the die that it read, and its last line gives the verdict and the counts.
VERDICT = re.compile(r"^(PASS|FAIL) drc-die-classes (\S+): (\d+) library markers in (\d+) masters, "
                     r"(\d+) others of (\d+) rules$")
DIE_LINE = re.compile(r"^source (\S+) \(sha256 ([0-9a-f]{12})\), die sha256 ([0-9a-f]{12})$")


def read_classes(path, record):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 2:
        fail(f"{path} is cut short")
    die = DIE_LINE.match(lines[1])
    if not die:
        fail(f"{path}: unparsed line {lines[1]!r}")
    if die.group(2) != record["source_sha256"][:12] or die.group(3) != record["gds_sha256"][:12]:
        fail(f"{path} was made from another run (die {die.group(3)}, run {record['gds_sha256'][:12]})")
    verdict = VERDICT.match(lines[-1])
    if not verdict:
        fail(f"{path}: unparsed verdict {lines[-1]!r}")
    if verdict.group(2) != arguments.level:
        fail(f"{path} classes {verdict.group(2)}, not {arguments.level}")
    faults = [line.strip()[5:] for line in lines if line.startswith("  FAIL ")]
    return {"verdict": verdict.group(1), "library": int(verdict.group(3)), "other": int(verdict.group(5)),
            "faults": faults}


# PLACES FILE
# One marker a line: class, rule, master (or -), box in um and where it was found.
Marker = collections.namedtuple("Marker", "kind rule master x1 y1 x2 y2")


def read_places(path, classes):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    markers = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "class rule master x1 y1 x2 y2 where":
            fail(f"{path}: unparsed header {header!r}")
        for line in stream:
            words = line.split()
            try:
                if len(words) != 8 or words[0] not in ("library", "other"):
                    raise ValueError
                if (words[0] == "other") != (words[2] == "-"):
                    raise ValueError
                markers.append(Marker(words[0], words[1], words[2], *[float(word) for word in words[3:7]]))
            except ValueError:
                fail(f"{path}: unparsed line {line.strip()!r}")
    counts = collections.Counter(marker.kind for marker in markers)
    if counts["library"] != classes["library"] or counts["other"] != classes["other"]:
        fail(f"{path} lists {counts['library']} library and {counts['other']} other markers, its report "
             f"{classes['library']} and {classes['other']}")
    return markers


# CAUSES
# [[cause]] as the classes read it, one for each rule. [[place]] gives a rule's place in the other level, with what
# lies there. [[rise]] names the cause of a rule's rise outside the library class against the earlier release, with
# both counts, so that a further rise needs a cause of its own.
KEYS = {"cause": {"rule", "cells", "where", "at", "cause"}, "place": {"rule", "where", "at", "seen"},
        "rise": {"level", "rule", "counts", "cause"}}
try:
    with open(arguments.causes, "rb") as stream:
        data = tomllib.load(stream)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"the causes can't be read: {error}")
if set(data) - set(KEYS):
    fail(f"{arguments.causes}: unknown tables {sorted(set(data) - set(KEYS))}")
for table, keys in KEYS.items():
    for entry in data.get(table, []):
        if set(entry) != keys:
            fail(f"{arguments.causes}: {table} {entry.get('rule', '?')} has keys {sorted(entry)}, not {sorted(keys)}")
causes = {}
for entry in data.get("cause", []):
    if entry["rule"] in causes:
        fail(f"{arguments.causes}: two causes for {entry['rule']}")
    causes[entry["rule"]] = entry
places = [(entry["rule"], entry["where"], entry["at"], "cause") for entry in data.get("cause", [])]
places += [(entry["rule"], entry["where"], entry["at"], "place") for entry in data.get("place", [])]
rises = {}
for entry in data.get("rise", []):
    if entry["level"] != arguments.level:
        continue
    if entry["rule"] in rises:
        fail(f"{arguments.causes}: two rises of {entry['rule']} in {arguments.level}")
    if len(entry["counts"]) != 2 or not all(isinstance(count, int) for count in entry["counts"]):
        fail(f"{arguments.causes}: the rise of {entry['rule']} must give two counts")
    rises[entry["rule"]] = entry

# READ BOTH RUNS
record = read_run(arguments.run)
base_record = read_run(arguments.base_run)
classes = read_classes(arguments.classes, record)
base_classes = read_classes(arguments.base_classes, base_record)
markers = read_places(arguments.places, classes)
base_markers = read_places(arguments.base_places, base_classes)

faults = []
if classes["verdict"] != "PASS":
    faults += [f"classes of {arguments.label}: {fault}" for fault in classes["faults"]] or \
              [f"classes of {arguments.label} fail"]
if base_classes["verdict"] != "PASS":
    faults += [f"classes of {arguments.base_label}: {fault}" for fault in base_classes["faults"]] or \
              [f"classes of {arguments.base_label} fail"]

count = collections.Counter((marker.rule, marker.kind) for marker in markers)
base_count = collections.Counter((marker.rule, marker.kind) for marker in base_markers)
rules = sorted({rule for rule, _ in count} | {rule for rule, _ in base_count})

# EVERY RULE WITH ITS CAUSE
for rule in sorted({marker.rule for marker in markers}):
    if rule not in causes:
        faults.append(f"{rule} fires {count[(rule, 'library')] + count[(rule, 'other')]} times in {arguments.label} "
                      f"and {arguments.causes} gives no cause")

# PLACES
# Every place given in this level holds a marker of its rule within 0.5 um, and each rule that fires outside the
# library class has a place in this level on such a marker.
def near(marker, x, y):
    return (marker.x1 - PLACE_REACH_UM <= x <= marker.x2 + PLACE_REACH_UM
            and marker.y1 - PLACE_REACH_UM <= y <= marker.y2 + PLACE_REACH_UM)


others = collections.Counter(marker.rule for marker in markers if marker.kind == "other")
placed = set()
for rule, where, at, table in places:
    if where != arguments.level:
        continue
    x, y = at
    found = [marker for marker in markers if marker.rule == rule and near(marker, x, y)]
    if not found:
        faults.append(f"{rule}: the place ({x}, {y}) of its {table} entry shows no marker of it")
    if any(marker.kind == "other" for marker in found):
        placed.add(rule)
for rule in sorted(set(others) - placed):
    faults.append(f"{rule} fires {others[rule]} times outside the library class and {arguments.causes} gives no "
                  f"place in {arguments.level} on such a marker")

# RISES
for rule in rules:
    before, after = base_count[(rule, "other")], count[(rule, "other")]
    rise = rises.pop(rule, None)
    if after > before:
        if rise is None:
            faults.append(f"{rule} rises from {before} to {after} outside the library class and {arguments.causes} "
                          f"names no cause of the rise")
        elif rise["counts"] != [before, after]:
            faults.append(f"{rule} rises from {before} to {after} outside the library class, and the cause of its rise "
                          f"is given for {rise['counts'][0]} to {rise['counts'][1]}")
    elif rise is not None:
        faults.append(f"{rule}: a cause of a rise is given, and it does not rise ({before} to {after})")
for rule in sorted(rises):
    faults.append(f"{rule}: a cause of a rise is given, and neither run has the rule")

# REPORT
def class_name(rule, counter):
    library, other = counter[(rule, "library")], counter[(rule, "other")]
    return "library + other" if library and other else "library" if library else "other" if other else ""


def total(counter, kind=None):
    return sum(value for (rule, found), value in counter.items() if kind in (None, found))


lines = [f"DRC of the whole die by rule, {arguments.level}: {arguments.label} against {arguments.base_label}", ""]
for label, folder, run in ((arguments.label, arguments.run, record), (arguments.base_label, arguments.base_run,
                                                                       base_record)):
    lines += [f"{label}: {run['source']} (sha256 {run['source_sha256'][:12]}), die sha256 {run['gds_sha256'][:12]}",
              f"  run {os.path.realpath(folder)}, started {run['started']}, {run['elapsed_s']} s, {run['threads']}"]
lines += [f"Classes: {arguments.classes} ({classes['verdict']}), {arguments.base_classes} ({base_classes['verdict']})",
          f"Causes: {arguments.causes}", "",
          f"{'rule':<16} {arguments.base_label:>9} {'library':>8} {'other':>8} {arguments.label:>9} {'library':>8} "
          f"{'other':>8}  class"]
for rule in rules:
    lines.append(f"{rule:<16} {base_count[(rule, 'library')] + base_count[(rule, 'other')]:>9} "
                 f"{base_count[(rule, 'library')]:>8} {base_count[(rule, 'other')]:>8} "
                 f"{count[(rule, 'library')] + count[(rule, 'other')]:>9} {count[(rule, 'library')]:>8} "
                 f"{count[(rule, 'other')]:>8}  {class_name(rule, count) or class_name(rule, base_count)}")
lines.append(f"{'all':<16} {total(base_count):>9} {total(base_count, 'library'):>8} {total(base_count, 'other'):>8} "
             f"{total(count):>9} {total(count, 'library'):>8} {total(count, 'other'):>8}")

lines += ["", "CAUSES"]
for rule in rules:
    entry = causes.get(rule)
    lines.append(f"  {rule}: {entry['cause'] if entry else 'NONE GIVEN'}")
lines += ["", "RISES OUTSIDE THE LIBRARY CLASS"]
risen = [rule for rule in rules if count[(rule, "other")] > base_count[(rule, "other")]]
for rule in risen:
    entry = next((entry for entry in data.get("rise", []) if entry["level"] == arguments.level
                  and entry["rule"] == rule), None)
    lines.append(f"  {rule}: {base_count[(rule, 'other')]} to {count[(rule, 'other')]}: "
                 f"{entry['cause'] if entry else 'NONE GIVEN'}")
if not risen:
    lines.append("  none")

lines += ["", "VERDICT"] + [f"  FAIL {fault}" for fault in faults]
lines.append(f"{'FAIL' if faults else 'PASS'} drc-die-rule-counts {arguments.level}: {total(count)} markers of "
             f"{len({marker.rule for marker in markers})} rules ({total(base_count)} of "
             f"{len({marker.rule for marker in base_markers})} in {arguments.base_label}), {len(risen)} rules rise "
             f"outside the library class")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if line.startswith(("PASS", "FAIL", "  FAIL"))))
print(f"rule counts: report {arguments.report}")
sys.exit(1 if faults else 0)

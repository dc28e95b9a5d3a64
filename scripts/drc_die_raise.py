import argparse
import collections
import os
import shutil
import sys
import tomllib

import klayout.db  # binds the shape types of the report's values
import klayout.rdb as rdb

parser = argparse.ArgumentParser(description="Bad input of the rule counts: a copy of a whole-die run in which one "
                                             "rule outside the library class fires once more than in the earlier "
                                             "release, with no cause of the rise")
parser.add_argument("--level", required=True)
parser.add_argument("--run", required=True, help="whole-die run folder to copy")
parser.add_argument("--places", required=True, help="its classes places file")
parser.add_argument("--base-places", required=True, help="classes places file of the earlier release")
parser.add_argument("--causes", required=True)
parser.add_argument("--out", required=True, help="folder of the copy")
arguments = parser.parse_args()


def other_counts(path):
    counts = collections.Counter()
    first = {}
    with open(path) as stream:
        stream.readline()
        for line in stream:
            words = line.split()
            if words[0] == "other":
                counts[words[1]] += 1
                first.setdefault(words[1], [float(word) for word in words[3:7]])
    return counts, first


def rule_label(category):
    name, description = category.name(), category.description or ""
    if name.strip() and " " not in name:
        return name
    text = (name if name.strip() else description).split(" : ")[0].strip()
    half = len(text) // 2
    if len(text) % 2 == 0 and text[:half] == text[half:]:
        text = text[:half]
    return text


# RULE TO RAISE
# The first rule, by name, that fires outside the library class and does not rise, so that the copy rises by one.
counts, first = other_counts(arguments.places)
base_counts, _ = other_counts(arguments.base_places)
with open(arguments.causes, "rb") as stream:
    risen = {entry["rule"] for entry in tomllib.load(stream).get("rise", []) if entry["level"] == arguments.level}
candidates = [rule for rule in sorted(counts) if counts[rule] <= base_counts[rule] and rule not in risen]
if not candidates:
    sys.exit(f"raise: every rule outside the library class of {arguments.level} rises already")
rule = candidates[0]
copies = base_counts[rule] - counts[rule] + 1

# COPY OF THE RUN
# The copy's markers of that rule are repeated at the place of its first marker outside the library class.
os.makedirs(arguments.out, exist_ok=True)
for name in ("die.gds", "layout.json", "abstracts.lyrdb", "abstracts.run"):
    target = os.path.join(arguments.out, name)
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.realpath(os.path.join(arguments.run, name)), target)
shutil.copyfile(os.path.join(arguments.run, "die.run"), os.path.join(arguments.out, "die.run"))

database = rdb.ReportDatabase("")
database.load(os.path.join(arguments.run, "die.lyrdb"))
x1, y1, x2, y2 = first[rule]
source = None
for item in database.each_item():
    if rule_label(database.category_by_id(item.category_id())) != rule:
        continue
    box = None
    for value in item.each_value():
        for kind in ("polygon", "box", "edge", "edge_pair", "path"):
            if getattr(value, f"is_{kind}")():
                shape = getattr(value, kind)().bbox()
                box = shape if box is None else box + shape
    if box is not None and max(abs(box.left - x1), abs(box.bottom - y1), abs(box.right - x2),
                               abs(box.top - y2)) < 1e-4:
        source = item
        break
if source is None:
    sys.exit(f"raise: no item of {rule} at ({x1}, {y1}; {x2}, {y2}) in {arguments.run}/die.lyrdb")
values = list(source.each_value())
for _ in range(copies):
    item = database.create_item(source.cell_id(), source.category_id())
    for value in values:
        item.add_value(value)
database.save(os.path.join(arguments.out, "die.lyrdb"))
print(f"raise: {rule} in {arguments.level} from {counts[rule]} to {base_counts[rule] + 1} outside the library class "
      f"({base_counts[rule]} in the earlier release), {copies} copies at ({x1}, {y1})")
print(f"raised {rule} {base_counts[rule]} {base_counts[rule] + 1}")

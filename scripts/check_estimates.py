#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

from model_vs_flat import Failure, parse_liberty

COMMENT = re.compile(r'^  comment : "(.*)";$', re.M)
MARKS = re.compile(r"Pins with such an arc: (.*)\.$")


def marked_pins(path):
    text = Path(path).read_text()
    comment = COMMENT.search(text)
    if not comment:
        raise Failure(f"{path}: no library comment")
    marks = MARKS.search(comment.group(1))
    if not marks:
        raise Failure(f"{path}: the library comment names no pins with an estimate: {comment.group(1)}")
    if marks.group(1) == "none":
        return {}
    pins = {}
    for entry in marks.group(1).split("; "):
        found = re.fullmatch(r"(\S+) \((.+)\)", entry)
        if not found:
            raise Failure(f"{path}: unparsed mark: {entry}")
        pins[found.group(1)] = found.group(2)
    return pins


def body(path):
    """The view's text without its header line, library name and comment."""
    lines = Path(path).read_text().splitlines()
    return [line for number, line in enumerate(lines)
            if number > 0 and not line.startswith("library (") and not COMMENT.match(line)]


def arcs(path):
    library = parse_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells instead of one")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    found = {}
    for pin in pins:
        for timing in pin.children("timing"):
            key = (pin.args[0], timing.attributes.get("related_pin", "").strip('"'),
                   timing.attributes.get("timing_type", "combinational"), "sdf_cond" in timing.attributes)
            tables = {table.kind: table.attributes.get("values") for table in timing.groups}
            if key in found:
                raise Failure(f"{path}: two arcs {key}")
            found[key] = tables
    return found


def main():
    parser = argparse.ArgumentParser(description="Checks the pins that a Liberty view marks as estimates.")
    parser.add_argument("--view", required=True, help="the delivered view, with its library comment")
    parser.add_argument("--plain", required=True, help="the same model written again")
    parser.add_argument("--perturbed", required=True, help="the model with the SRAMs' arcs disabled")
    arguments = parser.parse_args()

    try:
        marked = marked_pins(arguments.view)
        if body(arguments.view) != body(arguments.plain):
            raise Failure(f"{arguments.view} differs from {arguments.plain} beyond its name and comment")
        plain = arcs(arguments.plain)
        perturbed = arcs(arguments.perturbed)
        if set(perturbed) - set(plain):
            raise Failure(f"{arguments.perturbed} has arcs that {arguments.plain} does not have")
    except (Failure, OSError) as failure:
        print(f"FAIL estimates: {failure}")
        return 1

    # The clock tree arcs end at the tree's sinks, the SRAMs' clock pins among them, and pass through no SRAM. With
    # the SRAMs' arcs disabled their clock pins are no sinks, so these arcs can change. They are listed, not judged.
    changed = {}
    sinks = []
    for key, tables in plain.items():
        if tables != perturbed.get(key):
            name = key[2] + (" early" if key[3] else "")
            if key[2] in ("min_clock_tree_path", "max_clock_tree_path"):
                sinks.append(f"{key[0]} ({name})")
            else:
                changed.setdefault(key[0], []).append(name)
    print(f"{arguments.view}: {len(plain)} arcs, {len(changed)} pins with an arc through the perturbed cells, "
          f"{len(marked)} marked")
    for pin in sorted(changed):
        print(f"  through: {pin} ({', '.join(sorted(changed[pin]))})")
    for arc in sinks:
        print(f"  not judged, a clock tree arc that changed: {arc}")
    unmarked = sorted(set(changed) - set(marked))
    wrong = sorted(set(marked) - set(changed))
    for pin in unmarked:
        print(f"FAIL estimates: {pin} has an arc through the perturbed cells but no mark")
    for pin in wrong:
        print(f"FAIL estimates: {pin} is marked ({marked[pin]}) but no arc of it passes through the perturbed cells")
    if unmarked or wrong:
        return 1
    print(f"PASS estimates: the marked pins of {arguments.view} are exactly those with an arc through the cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

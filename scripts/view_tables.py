#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


# The view writer's Liberty is read line by line in the layout that the timer writes: one group or attribute a line,
# each table's values on lines of their own. Anything else stops the script, so a change of that layout cannot pass
# unnoticed.
TEMPLATE = re.compile(r'^\s*lu_table_template\((\w+)\)\s*\{\s*$')
VARIABLE = re.compile(r'^\s*variable_([12])\s*:\s*(\w+)\s*;\s*$')
INDEX = re.compile(r'^\s*index_([12])\("([^"]*)"\)\s*;\s*$')
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
CONDITION = re.compile(r'^\s*sdf_cond\s*:')
TABLE = re.compile(r'^\s*(\w+)\((\w+)\)\s*\{\s*$')
VALUES = re.compile(r'^\s*values\(')

# Clock to output, late and early, which the timer writes without the constraints' derates. The insertion delay
# tables of the clock pins lack them too, but are left as written (see the integration notes).
MEASURED_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
MEASURED_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise Failure(f"{where}: unparsed numbers: {text}")


def read_templates(lines, path):
    templates = {}
    name = None
    for number, line in enumerate(lines, 1):
        found = TEMPLATE.match(line)
        if found:
            name = found.group(1)
            templates[name] = {"variables": {}, "indices": {}}
            continue
        if name is None:
            continue
        if line.strip() == "}":
            name = None
            continue
        variable = VARIABLE.match(line)
        index = INDEX.match(line)
        if variable:
            templates[name]["variables"][variable.group(1)] = variable.group(2)
        elif index:
            templates[name]["indices"][index.group(1)] = numbers(index.group(2), f"{path}:{number}")
        else:
            raise Failure(f"{path}:{number}: unparsed line in template {name}: {line.strip()}")
    return templates


def measured_tables(lines, path):
    """Each table of a measured arc: its key, the line span of its values and its template."""
    tables = []
    pin = related = kind = None
    early = False
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        if PIN.match(line):
            pin = PIN.match(line).group(1)
            continue
        if TIMING.match(line):
            related, kind, early = "", None, False
            continue
        if RELATED.match(line):
            related = RELATED.match(line).group(1)
            continue
        if TYPE.match(line):
            kind = TYPE.match(line).group(1)
            continue
        if CONDITION.match(line):
            early = True
            continue
        table = TABLE.match(line)
        if not table or table.group(1) not in MEASURED_TABLES or kind not in MEASURED_TYPES:
            continue
        if pin is None:
            raise Failure(f"{path}:{number}: a table outside any pin")
        start = number
        if start >= len(lines) or not VALUES.match(lines[start]):
            raise Failure(f"{path}:{number + 1}: a {table.group(1)} table without values on the next line")
        end = start
        while not lines[end].rstrip().endswith(");"):
            end += 1
            if end >= len(lines):
                raise Failure(f"{path}:{start + 1}: values that never close")
        if lines[end + 1].strip() != "}":
            raise Failure(f"{path}:{end + 2}: a {table.group(1)} table holds more than its values")
        text = "".join(lines[start:end + 1])
        rows = [numbers(row, f"{path}:{start + 1}") for row in re.findall(r'"([^"]*)"', text)]
        edge = "min" if early else "max"
        tables.append({"pin": pin, "related": related, "type": kind, "delay": edge,
                       "edge": MEASURED_TABLES[table.group(1)], "template": table.group(2), "span": (start, end),
                       "rows": rows})
        number = end + 1
    return tables


def table_points(table, templates, path):
    """The clock slew and output load of every value, row by row."""
    template = templates.get(table["template"])
    if template is None:
        raise Failure(f"{path}: no template {table['template']}")
    variables = [template["variables"].get(position) for position in ("1", "2")]
    indices = [template["indices"].get(position) for position in ("1", "2")]
    slews = indices[0] if variables[0] == "input_net_transition" else None
    if slews is None:
        raise Failure(f"{path}: {table['pin']} {table['type']}: template {table['template']} has no clock slew")
    if variables[1] == "total_output_net_capacitance":
        loads = indices[1]
    else:
        raise Failure(f"{path}: {table['pin']} {table['type']}: template {table['template']} has no output load")
    if len(table["rows"]) != len(slews) or any(len(row) != len(loads) for row in table["rows"]):
        raise Failure(f"{path}: {table['pin']} {table['type']}: values do not fit template {table['template']}")
    return slews, loads


def key_of(table):
    return (table["pin"], table["related"], table["type"], table["delay"], table["edge"])


# POINTS
# One line for each value to measure: pin, related clock pin, timing type, max or min, edge of the pin, clock
# slew in ps and output load in fF.
def points(arguments):
    lines = Path(arguments.liberty).read_text().splitlines(keepends=True)
    templates = read_templates(lines, arguments.liberty)
    tables = measured_tables(lines, arguments.liberty)
    if not tables:
        raise Failure(f"{arguments.liberty}: no clock to output or insertion delay table")
    seen = set()
    output = []
    for table in tables:
        if key_of(table) in seen:
            raise Failure(f"{arguments.liberty}: two tables for {' '.join(key_of(table))}")
        seen.add(key_of(table))
        slews, loads = table_points(table, templates, arguments.liberty)
        for slew in slews:
            for load in loads:
                output.append("\t".join(list(key_of(table)) + [f"{slew:g}", f"{load:g}"]))
    Path(arguments.output).write_text("\n".join(output) + "\n")
    print(f"view tables: {len(tables)} tables, {len(output)} points to measure")


# REWRITE
# Every value of every measured table is replaced by the figure of the timing session, written with two decimals as
# the timer writes them. A point with no figure stops the script.
def rewrite(arguments):
    lines = Path(arguments.liberty).read_text().splitlines(keepends=True)
    templates = read_templates(lines, arguments.liberty)
    tables = measured_tables(lines, arguments.liberty)
    figures = {}
    for number, line in enumerate(Path(arguments.figures).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 8:
            raise Failure(f"{arguments.figures}:{number}: unparsed line: {line}")
        try:
            figures[tuple(fields[:7])] = float(fields[7])
        except ValueError:
            raise Failure(f"{arguments.figures}:{number}: unparsed figure: {line}")
    used = set()
    largest = (0.0, None)
    for table in reversed(tables):
        slews, loads = table_points(table, templates, arguments.liberty)
        rows = []
        for row, slew in enumerate(slews):
            values = []
            for column, load in enumerate(loads):
                key = key_of(table) + (f"{slew:g}", f"{load:g}")
                if key not in figures:
                    raise Failure(f"no figure for {' '.join(key)}")
                used.add(key)
                old = table["rows"][row][column]
                if abs(figures[key] - old) > abs(largest[0]):
                    largest = (figures[key] - old, key)
                values.append(f"{figures[key]:.2f}".rstrip("0").rstrip("."))
            rows.append(values)
        start, end = table["span"]
        text = ",\\\n".join(f' "{",".join(row)}"' for row in rows)
        lines[start:end + 1] = [f" values({text.lstrip()});\n"]
    unused = set(figures) - used
    if unused:
        raise Failure(f"{len(unused)} figures match no table, for example {' '.join(sorted(unused)[0])}")
    Path(arguments.output).write_text("".join(lines))
    change, key = largest
    where = " ".join(key) if key else "-"
    print(f"view tables: {len(tables)} tables rewritten, largest change {change:+.2f} ps at {where}")


def main():
    parser = argparse.ArgumentParser(description="Lists and rewrites the delay tables of a timing view.")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("points", help="points at which the tables are measured")
    listing.add_argument("liberty")
    listing.add_argument("output")
    writing = commands.add_parser("rewrite", help="tables rewritten from the measured figures")
    writing.add_argument("liberty")
    writing.add_argument("figures")
    writing.add_argument("output")
    arguments = parser.parse_args()
    try:
        (points if arguments.command == "points" else rewrite)(arguments)
    except (Failure, OSError) as failure:
        print(f"FAIL view tables: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

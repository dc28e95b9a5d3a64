#!/usr/bin/env python3

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path


class Failure(Exception):
    pass


# PORT GROUPS
# The bank's ports by edge and function. scan_en is held by case analysis in both modes and has no budget.
GROUPS = [
    ("reset", "west", r"rst_n"),
    ("lookup", "west", r"lk_\w+"),
    ("fill", "west", r"fill_\w+"),
    ("configuration", "west", r"cfg_\w+"),
    ("scan", "west", r"scan_(in|out)"),
    ("descriptor", "east", r"hit_(valid|data)"),
    ("backend", "east", r"miss_(valid|data)"),
    ("credits", "east", r"(hit|miss)_credit"),
    ("done", "east", r"miss_done_\w+"),
]
UNBUDGETED = {"scan_en"}

# Setup at the slow corner, hold at the slow and the fast one, in each mode.
CHECKS = [("func", "setup", "SS"), ("func", "hold", "SS"), ("func", "hold", "FF"),
          ("shift", "setup", "SS"), ("shift", "hold", "SS"), ("shift", "hold", "FF")]

BEGIN = ".. budgets begin"
END = ".. budgets end"


def group_of(pin):
    port = re.sub(r"\[\d+\]$", "", pin)
    for name, _, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: unparsed line: {line}")


def times(fields, path, line, keys=("rise", "fall")):
    if len(fields) != 2:
        raise Failure(f"{path}: unparsed line: {line}")
    return {key: (None if value == "-" else number(value, path, line)) for key, value in zip(keys, fields)}


def complete(pins, path):
    for name, pin in pins.items():
        if "max" not in pin or "min" not in pin:
            raise Failure(f"{path}: {name} lacks its max or min line")


def read_partition(path):
    """Per port: its direction, its budget (max, min), the times of each side at each edge, its setup slack over the
    sweep of output loads or input transitions, with the slacks as the constraints time it."""
    ports = {}
    budgets = {}
    sweeps = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "budget" and len(fields) == 4:
            budgets[fields[1]] = (number(fields[2], path, line), number(fields[3], path, line))
        elif fields[0] in ("in", "out") and len(fields) == 5 and fields[2] in ("max", "min"):
            ports.setdefault(fields[1], {"direction": fields[0]})[fields[2]] = times(fields[3:], path, line)
        elif fields[0] == "slack" and len(fields) == 4:
            sweeps.setdefault(fields[1], {"points": []})["base"] = times(fields[2:], path, line, ("max", "min"))
        elif fields[0] == "sweep" and len(fields) == 6 and fields[1] in ("load", "slew"):
            sweeps.setdefault(fields[3], {"points": []})["points"].append(
                (number(fields[2], path, line), times(fields[4:], path, line, ("max", "min"))))
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    if not ports:
        raise Failure(f"{path} has no ports, so its session did not finish")
    complete(ports, path)
    for name, port in ports.items():
        if name in budgets:
            port["budget"] = budgets[name]
        if name in budgets:
            if name not in sweeps or "base" not in sweeps[name] or len(sweeps[name]["points"]) < 2:
                raise Failure(f"{path}: {name} lacks its slack or its sweep")
            port["sweep"] = sweeps[name]
    return ports


def read_top(path):
    """Clock arrival (early, late) at each instance, and the times at each of its pins with their reconvergence
    credit."""
    instances = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "instance" and len(fields) == 4:
            clock = (number(fields[2], path, line), number(fields[3], path, line))
            instances[fields[1]] = {"clock": clock, "pins": {}}
        elif fields[0] in ("in", "out") and len(fields) == 6 and fields[3] in ("max", "min"):
            if fields[1] not in instances:
                raise Failure(f"{path}: pin before its instance: {line}")
            pin = instances[fields[1]]["pins"].setdefault(fields[2], {"direction": fields[0]})
            pin[fields[3]] = times(fields[4:], path, line)
        elif fields[0] in ("load", "slew") and len(fields) == 4:
            if fields[1] not in instances:
                raise Failure(f"{path}: pin before its instance: {line}")
            instances[fields[1]]["pins"].setdefault(fields[2], {})[fields[0]] = number(fields[3], path, line)
        elif fields[0] == "credit" and len(fields) == 8 and fields[3] in ("max", "min") \
                and fields[4] in ("rise", "fall"):
            if fields[1] not in instances:
                raise Failure(f"{path}: pin before its instance: {line}")
            credit = number(fields[5], path, line)
            if credit < -0.01:
                raise Failure(f"{path}: negative credit: {line}")
            pin = instances[fields[1]]["pins"].setdefault(fields[2], {})
            pin.setdefault("credit", {}).setdefault(fields[3], {})[fields[4]] = credit if credit > 0 else 0.0
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    if not instances:
        raise Failure(f"{path} names no instance, so its session did not finish")
    for instance in instances.values():
        complete(instance["pins"], path)
    return instances


# The partition's times are in its own frame, with an ideal edge at its clock pin. They move into the top's frame by
# the clock arrival at that pin, early where the partition captures and late where it launches. The top's clock path
# from its root to the branch towards that pin is derated late on one side and early on the other, and the credit
# that the top's timer gives for it is taken off afterwards.
def figure(check, direction, clock, own, top):
    early, late = clock
    if check == "setup" and direction == "in":
        return top - early - own
    if check == "hold" and direction == "in":
        return top - late - own
    if check == "setup":
        return own + late - top
    return own + early - top


def interpolate(points, x, side):
    points = sorted((at, slack[side]) for at, slack in points)
    x = max(x, points[0][0])
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return None


def charge(own, mine, side):
    """Slack that the partition's own paths lose at the top's load or input transition, against the constraints' own
    load or driving cell; negative where they gain. None where the top's value is missing or beyond the sweep."""
    kind = "load" if own["direction"] == "out" else "slew"
    if kind not in mine:
        return None
    there = interpolate(own["sweep"]["points"], mine[kind], side)
    return None if there is None else own["sweep"]["base"][side] - there


def evaluate(partition, top, tighten):
    """Rows of (instance, group, pin, figure, margin, budget, charge, credit) for one mode and check, and the problems
    found. The figure includes the charge for the top's load or input transition and the reconvergence credit."""
    check = partition["check"]
    side = "max" if check == "setup" else "min"
    rows = []
    problems = []
    for instance, data in sorted(top.items()):
        names = set(data["pins"]) | set(partition["ports"])
        for pin in sorted(names):
            group = group_of(pin)
            port = re.sub(r"\[\d+\]$", "", pin)
            if pin not in partition["ports"] or pin not in data["pins"]:
                problems.append(f"{instance}/{pin} is on one level only")
                continue
            if group is None:
                if port not in UNBUDGETED:
                    problems.append(f"{instance}/{pin} belongs to no port group")
                continue
            own = partition["ports"][pin]
            mine = data["pins"][pin]
            if own["direction"] != mine["direction"]:
                problems.append(f"{instance}/{pin} is an {own['direction']}put of the partition and an "
                                f"{mine['direction']}put of its view")
                continue
            if "budget" not in own:
                problems.append(f"{instance}/{pin}: the partition's constraints give it no budget")
                continue
            own_budget = own["budget"][0] if check == "setup" else own["budget"][1]
            limit = own_budget - tighten if check == "setup" else own_budget + tighten
            cost = charge(own, mine, side)
            if cost is None:
                kind = "load" if own["direction"] == "out" else "input transition"
                problems.append(f"{instance}/{pin}: the top's {kind} is missing or beyond the partition's sweep")
                continue
            worst = None
            for edge in ("rise", "fall"):
                own_time = own[side][edge]
                top_time = mine[side][edge]
                if own_time is None:
                    problems.append(f"{instance}/{pin} {edge}: the partition's constraints give it no budget")
                    continue
                if top_time is None:
                    problems.append(f"{instance}/{pin} {edge}: no constrained path of the top reaches it")
                    continue
                credit = mine.get("credit", {}).get(side, {}).get(edge)
                if credit is None:
                    problems.append(f"{instance}/{pin} {edge}: the top gives no reconvergence credit for its {check}")
                    continue
                # The partition's times carry its own budget, which the reference leaves out.
                if own["direction"] == "in":
                    reference = own_time - own_budget
                else:
                    reference = own_time + own_budget
                value = figure(check, own["direction"], data["clock"], reference, top_time)
                value = value + cost - credit if check == "setup" else value - cost + credit
                margin = limit - value if check == "setup" else value - limit
                if worst is None or margin < worst[1]:
                    worst = (value, margin, credit)
            if worst is not None:
                rows.append((instance, group, pin, worst[0], worst[1], limit, cost, worst[2]))
    return rows, problems


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def run_line(layouts):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Failure("cannot read the commit from git")
    state = " with local changes" if changed else ""
    named = ", ".join(f"``{Path(path).parent.name}/{Path(path).name}`` {file_hash(path)}" for path in layouts)
    return (f"Written by ``make budgets`` at commit ``{commit}``{state}, from the files (first 12 digits of "
            f"their SHA-256): {named}.")


def budget_cell(rows, check):
    limits = sorted({row[5] for row in rows})
    if not limits:
        return "no pin"
    text = f"{limits[0]:g}" if len(limits) == 1 else f"{limits[0]:g} to {limits[-1]:g}"
    return f"{text} {'max' if check == 'setup' else 'min'}"


def table(rows, instances):
    header = ["Group", "Edge", "Check", "Budget"] + instances
    body = []
    for mode, check, corner in CHECKS:
        for name, edge, _ in GROUPS:
            group_rows = [row for row in rows[(mode, check, corner)] if row[1] == name]
            cells = [name, edge, f"{mode} {check} {corner}", budget_cell(group_rows, check)]
            for instance in instances:
                found = [row for row in group_rows if row[0] == instance]
                if not found:
                    cells.append("no pin")
                    continue
                row = min(found, key=lambda row: row[4])
                cells.append(f"{row[3]:.1f} ({row[4]:+.1f})")
            body.append(cells)
    return grid(header, body)


def credit_range(rows):
    credits = sorted(row[7] for row in rows)
    if not credits:
        return "no pin"
    if credits[-1] - credits[0] < 0.05:
        return f"{credits[0]:.1f}"
    return f"{credits[0]:.1f} to {credits[-1]:.1f}"


def credit_table(rows, instances):
    """Least and most reconvergence credit of each group's pins, in ps, over both modes and checks of a corner."""
    header = ["Group", "Corner"] + instances
    body = []
    for corner in sorted({corner for _, _, corner in CHECKS}, reverse=True):
        for name, _, _ in GROUPS:
            group_rows = [row for key in CHECKS if key[2] == corner for row in rows[key] if row[1] == name]
            body.append([name, corner]
                        + [credit_range([row for row in group_rows if row[0] == instance]) for instance in instances])
    return grid(header, body)


def grid(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return lines


def verdict(results, failed, problems):
    worst = {}
    for (mode, check, corner), rows in results.items():
        row = min(rows, key=lambda row: row[4])
        if check not in worst or row[4] < worst[check][0][4]:
            worst[check] = (row, f"{mode} {corner}")
    text = "; ".join(f"worst {check} margin {row[4]:+.1f} ps at ``{row[0]}/{row[2]}`` ({where})"
                     for check, (row, where) in worst.items())
    if failed or problems:
        return (f"Result: FAIL, {len(failed)} of {sum(len(rows) for rows in results.values())} pin checks over "
                f"budget and {len(problems)} problems; {text}.")
    return f"Result: PASS; {text}."


def write_doc(path, text_lines):
    document = Path(path)
    lines = document.read_text().splitlines()
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        raise Failure(f"{path} needs exactly one '{BEGIN}' line before one '{END}' line")
    start, end = lines.index(BEGIN), lines.index(END)
    document.write_text("\n".join(lines[:start + 1] + [""] + text_lines + [""] + lines[end:]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Judges the partition's port budgets in every position of the top.")
    parser.add_argument("folder", help="folder of the session files partition.MODE.CORNER.txt and top.MODE.CORNER.txt")
    parser.add_argument("--report", required=True, help="file for every pin's figures")
    parser.add_argument("--tighten", type=float, default=0.0,
                        help="ps taken off every budget: the setup budgets shrink and the hold budgets grow")
    parser.add_argument("--doc", help="document whose table between the markers is rewritten")
    parser.add_argument("--layouts", nargs="*", default=[], help="files named in the line above the table")
    arguments = parser.parse_args()

    try:
        folder = Path(arguments.folder)
        results = {}
        problems = []
        instances = set()
        for mode, check, corner in CHECKS:
            ports = read_partition(folder / f"partition.{mode}.{corner}.txt")
            top = read_top(folder / f"top.{mode}.{corner}.txt")
            instances |= set(top)
            rows, found = evaluate({"check": check, "ports": ports}, top, arguments.tighten)
            results[(mode, check, corner)] = rows
            problems += [f"{mode} {check} {corner}: {problem}" for problem in found]
            if not rows:
                problems.append(f"{mode} {check} {corner}: no pin was judged")
        instances = sorted(instances)
    except Failure as failure:
        print(f"FAIL budgets: {failure}")
        return 1

    # REPORT
    failed = []
    with open(arguments.report, "w") as report:
        report.write("mode check corner instance group pin figure_ps budget_ps margin_ps charge_ps credit_ps\n")
        for (mode, check, corner), rows in results.items():
            for instance, group, pin, value, margin, limit, cost, credit in sorted(rows, key=lambda row: row[4]):
                report.write(f"{mode} {check} {corner} {instance} {group} {pin} {value:.1f} {limit:g} {margin:.1f} "
                             f"{cost:.1f} {credit:.1f}\n")
                if margin < 0:
                    failed.append((mode, check, corner, instance, group, pin, value, margin))
        for problem in problems:
            report.write(f"PROBLEM {problem}\n")
        report.write("\nReconvergence credit of each group's pins, least and most, in ps\n")
        report.write("\n".join(credit_table(results, instances)) + "\n")

    # SUMMARY
    for (mode, check, corner), rows in results.items():
        instance, group, pin, value, margin, _, _, credit = min(rows, key=lambda row: row[4])
        print(f"{mode} {check} {corner}: worst margin {margin:+.1f} ps at {instance}/{pin} ({group}) with "
              f"{credit:.1f} ps credit, {len(rows)} pins, credit {credit_range(rows)} ps")
    for mode, check, corner, instance, group, pin, value, margin in sorted(failed, key=lambda row: row[7])[:20]:
        print(f"over budget: {mode} {check} {corner} {instance}/{pin} ({group}) {value:.1f} ps, margin {margin:+.1f}")
    for problem in problems[:20]:
        print(f"problem: {problem}")

    if arguments.doc:
        if arguments.tighten:
            print("FAIL budgets: the document is written only with the partition's own budget")
            return 1
        try:
            lines = textwrap.wrap(run_line(arguments.layouts), 118) + [""]
            lines += table(results, instances)
            lines += ["", "The figures above include the reconvergence credit of each pin's worst path. The least "
                      "and the most credit of", "each group, in ps, over both modes and both checks of a corner:", ""]
            lines += credit_table(results, instances)
            lines += [""] + textwrap.wrap(verdict(results, failed, problems), 118)
            write_doc(arguments.doc, lines)
        except (Failure, OSError) as failure:
            print(f"FAIL budgets: {failure}")
            return 1

    if failed or problems:
        print(f"FAIL budgets: {len(failed)} pin checks over budget, {len(problems)} problems; see {arguments.report}")
        return 1
    print(f"PASS budgets: {sum(len(rows) for rows in results.values())} pin checks in {len(instances)} positions "
          f"within budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())

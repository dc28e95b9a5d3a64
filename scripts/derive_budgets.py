"""Split of each bank port group's period between the top and the bank, from the budget check's records."""
import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_budgets import Failure, group_of  # noqa: E402

PERIOD_PS = 1111
UNCERTAINTY_PS = 33
STEP = 5


def read_figures(path):
    """Top figures from the check's report: per (mode, check, corner) and pin, the worst over the positions."""
    worst = defaultdict(dict)
    lines = Path(path).read_text().splitlines()
    header = lines[0].split() if lines else []
    if header[:3] != ["mode", "check", "corner"] or "pin" not in header or "figure_ps" not in header:
        raise Failure(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            break
        if len(fields) != len(header):
            raise Failure(f"{path}: unparsed line: {line}")
        mode, check, corner = fields[:3]
        pin = fields[header.index("pin")]
        figure = fields[header.index("figure_ps")]
        key = (mode, check, corner)
        value = float(figure)
        keep = max if check == "setup" else min
        worst[key][pin] = keep(worst[key].get(pin, value), value)
    return worst


def read_slacks(path):
    """The bank's own setup and hold slack at each port under its present constraints, and each port's direction."""
    slacks = {}
    directions = {}
    budgets = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["slack"] and len(fields) == 4:
            slacks[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[:1] in (["in"], ["out"]) and len(fields) == 5:
            directions[fields[1]] = fields[0]
        elif fields[:1] == ["budget"] and len(fields) == 4:
            budgets[fields[1]] = (float(fields[2]), float(fields[3]))
    if not slacks:
        raise Failure(f"{path}: no slack lines")
    return slacks, directions, budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of a make budgets run")
    parser.add_argument("--margin", type=float, default=15.0, help="least margin on either side, ps")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    try:
        figures = read_figures(folder / "report.txt")
        slack_ss, directions, budgets = read_slacks(folder / "partition.func.SS.txt")
        slack_ff, _, _ = read_slacks(folder / "partition.func.FF.txt")
    except (OSError, Failure) as error:
        print(f"FAIL derive budgets: {error}")
        return 1

    classes = defaultdict(list)
    for pin, direction in directions.items():
        if pin not in budgets:
            continue
        group = group_of(pin)
        if group is None:
            print(f"FAIL derive budgets: {pin} is in no group")
            return 1
        classes[(group, direction)].append(pin)

    margin = arguments.margin
    available = PERIOD_PS - UNCERTAINTY_PS
    failed = 0
    print(f"{'group':14} {'dir':3} {'top max':>8} {'bank cap':>8} {'outside':>8} {'inside':>7} {'top':>6} {'bank':>6}"
          f" | {'top min':>8} {'bank min':>8} {'min':>5} {'top':>6} {'bank':>6}")
    for (group, direction), pins in sorted(classes.items()):
        try:
            top_max = max(figures[("func", "setup", "SS")][pin] for pin in pins)
            top_min = min(figures[key][pin] for key in figures if key[1] == "hold" for pin in pins)
        except KeyError as error:
            print(f"FAIL derive budgets: no top figure for {error}")
            return 1
        budget_max = max(budgets[pin][0] for pin in pins)
        capacity = min(budgets[pin][0] + slack_ss[pin][0] for pin in pins)
        bank_hold = min(min(slack_ss[pin][1], slack_ff[pin][1]) - budgets[pin][1] for pin in pins)
        # A budget that leaves the margin on both sides stays. Otherwise it moves to the middle of the window that
        # the top and the bank leave between them, so that both keep the same margin.
        if top_max + margin <= budget_max <= capacity - margin:
            outside = budget_max
        else:
            outside = STEP * round((top_max + capacity) / 2 / STEP)
        budget_min = min(budgets[pin][1] for pin in pins)
        if top_min - budget_min >= margin and bank_hold + budget_min >= margin:
            minimum = budget_min
        else:
            minimum = STEP * math.floor((top_min - bank_hold) / 2 / STEP)
        top_setup = outside - top_max
        bank_setup = capacity - outside
        top_hold = top_min - minimum
        bank_hold_margin = bank_hold + minimum
        short = min(top_setup, top_hold, bank_setup, bank_hold_margin) < margin
        failed += short
        print(f"{group:14} {direction:3} {top_max:8.1f} {capacity:8.1f} {outside:8.0f} {available - outside:7.0f}"
              f" {top_setup:6.1f} {bank_setup:6.1f} | {top_min:8.1f} {bank_hold:8.1f} {minimum:5.0f}"
              f" {top_hold:6.1f} {bank_hold_margin:6.1f}{'  SHORT' if short else ''}")
    if failed:
        print(f"FAIL derive budgets: {failed} groups leave less than {margin:g} ps on a side")
        return 1
    print(f"PASS derive budgets: every group leaves at least {margin:g} ps on each side")
    return 0


if __name__ == "__main__":
    sys.exit(main())

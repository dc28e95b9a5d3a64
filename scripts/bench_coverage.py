#!/usr/bin/env python3
"""Line and branch coverage of chosen modules from Verilator's merged coverage data."""

import argparse
import re
import sys


def read_points(path):
    points = []
    with open(path, encoding="latin-1") as data:
        for number, text in enumerate(data, 1):
            if text.startswith("#") or not text.strip():
                continue
            match = re.match(r"C '(.*)' (\d+)\s*$", text)
            if not match:
                sys.exit(f"{path}:{number}: line not understood: {text.strip()[:80]}")
            fields = {}
            for item in match.group(1).split("\x01"):
                if item:
                    key, _, value = item.partition("\x02")
                    fields[key] = value
            fields["count"] = int(match.group(2))
            points.append(fields)
    return points


# Verilator names a module with parameters by its name and a suffix (bct_bank_credits__M8_Q8).
def module_of(page):
    name = page.split("/", 1)[-1]
    return name.split("__", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--module", action="append", required=True)
    parser.add_argument("--exclude", action="append", default=[],
                        help="MODULE:LINE:REASON, a line whose points no test at the ports can reach")
    options = parser.parse_args()

    excluded = {}
    for item in options.exclude:
        module, line, reason = item.split(":", 2)
        excluded[(module, int(line))] = reason

    points = read_points(options.data)
    failed = False
    for module in options.module:
        chosen = [point for point in points if module_of(point.get("page", "")) == module]
        if not chosen:
            print(f"FAIL {module}: no coverage points in {options.data}")
            failed = True
            continue
        instances = sorted({point.get("h", "") for point in chosen})
        figures = []
        for kind, label in (("line", "lines"), ("branch", "branches")):
            kept = [point for point in chosen if point.get("t") == kind and (module, int(point["l"])) not in excluded]
            hits = sum(1 for point in kept if point["count"])
            share = 100.0 * hits / len(kept) if kept else 100.0
            figures.append(f"{label} {share:.1f}% ({hits} of {len(kept)})")
            for point in sorted(kept, key=lambda point: (int(point["l"]), int(point.get("n", 0)))):
                if not point["count"]:
                    print(f"  {kind} point at {module} line {point['l']} ({point.get('o', '')}) never reached")
                    failed = True
        print(f"{module} ({', '.join(instances)}): {', '.join(figures)}")
        for (name, line), reason in sorted(excluded.items()):
            if name != module:
                continue
            if not any(int(point["l"]) == line for point in chosen):
                print(f"FAIL {module}: excluded line {line} carries no coverage point")
                failed = True
            else:
                print(f"  excluded line {line}: {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

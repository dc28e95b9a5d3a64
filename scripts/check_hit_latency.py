#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Holds each bank's hit latency in a latency run's log to its bound.")
    parser.add_argument("log", help="log of the testbench's latency run")
    parser.add_argument("--limit", type=int, default=11, help="cycles, west port to east port")
    parser.add_argument("--banks", type=int, default=4)
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"FAIL hit latency: cannot read {arguments.log}: {error.strerror}")
        return 1
    print(f"read {arguments.log}")

    # RUN RESULT
    verdicts = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)", line)]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH ERROR") for line in lines):
        print(f"FAIL hit latency: the run in {arguments.log} did not end with BENCH PASS")
        return 1

    # FIGURES
    figures = {}
    for line in lines:
        if not line.startswith("FIGURE hit_latency"):
            continue
        match = re.match(r"^FIGURE (hit_latency(?:_bank(\d+))?_cycles) (\d+)$", line)
        if not match:
            print(f"FAIL hit latency: unparsed line: {line}")
            return 1
        name, _, value = match.groups()
        if name in figures:
            print(f"FAIL hit latency: {name} is printed twice")
            return 1
        figures[name] = int(value)

    names = [f"hit_latency_bank{bank}_cycles" for bank in range(arguments.banks)]
    missing = [name for name in names + ["hit_latency_cycles"] if name not in figures]
    if missing:
        print(f"FAIL hit latency: {arguments.log} lacks {', '.join(missing)}")
        return 1
    worst = max(figures[name] for name in names)
    if figures["hit_latency_cycles"] != worst:
        print(f"FAIL hit latency: the worst bank takes {worst} cycles, but the log gives "
              f"hit_latency_cycles {figures['hit_latency_cycles']}")
        return 1

    # LIMIT
    failed = 0
    for bank, name in enumerate(names):
        over = figures[name] > arguments.limit
        failed += over
        print(f"{'FAIL' if over else 'pass'} bank {bank}: {figures[name]} cycles (at most {arguments.limit})")
    if failed:
        print(f"FAIL hit latency: {failed} of {arguments.banks} banks over {arguments.limit} cycles")
        return 1
    print(f"PASS hit latency: worst bank {worst} cycles, at most {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

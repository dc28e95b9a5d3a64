#!/usr/bin/env python3

import re
import sys

# FLUSH LOGIC
# The points that the release 1.3 change may make differ from 1.2, by the 1.3 RTL's names, each with its reason. A
# register is judged by its own next state with all states given, so those that only read a changed register
# (core_ready, lk_ready, fill_ready and the fill queues read flush_done_seen) are proved and are not listed.
ALLOWED = [
    (r"u_egress\.flush_tag\[[0-3]\]",
     "the new tag register, which exists on one side only"),
    (r"u_tag_reset_sync\.(meta|stable)",
     "the new synchronizer of ring_rst_n to clk, which exists on one side only"),
    (r"both_reset_history\[[0-3]\]",
     "the new history of both resets, whose four edges in a row clear the tag, which exists on one side only"),
    (r"u_egress\.be_data\[[0-3]\]",
     "a FLUSH now carries flush_tag + 1 in bits 3:0 of its message"),
    (r"u_ingress\.flush_done_seen",
     "a FLUSH_DONE is taken only when its tag equals flush_tag"),
    (r"u_ingress\.u_station\.fill_drops\[([0-9]|[12][0-9]|3[01])\]",
     "FILL_DROPS counts every FLUSH_DONE that is not taken, so it now counts those with a wrong tag"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: check_flush_points.py POINTS")
        return 1
    try:
        with open(sys.argv[1]) as listing:
            lines = listing.read().splitlines()
    except OSError as error:
        print(f"FAIL the list of unproved points can't be read: {error}")
        return 1

    points = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        name = line.split("\t")[0].strip()
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_.$]*(\[[0-9]+\])?(\.[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?)*", name):
            print(f"FAIL line {number} names no register or output: {line!r}")
            return 1
        points.append(name)
    # A list without points means that the check found no difference, which is not the expected result either.
    if not points:
        print("FAIL the list of unproved points is empty")
        return 1

    outside = []
    counts = {reason: 0 for _, reason in ALLOWED}
    for point in points:
        reason = next((reason for pattern, reason in ALLOWED if re.fullmatch(pattern, point)), None)
        if reason is None:
            outside.append(point)
        else:
            counts[reason] += 1

    for pattern, reason in ALLOWED:
        if counts[reason]:
            print(f"{counts[reason]:5d}  {pattern}  ({reason})")
    for point in outside:
        print(f"outside the flush logic: {point}")
    if outside:
        print(f"FAIL {len(outside)} of {len(points)} unproved points lie outside the flush logic")
        return 1
    print(f"PASS all {len(points)} unproved points lie in the flush logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())

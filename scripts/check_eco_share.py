"""The instances that an ECO added and moved, against shares of the instance count of the layout it started from.

    python3 scripts/check_eco_share.py NOTE ADDED_PERCENT MOVED_PERCENT

NOTE is the ECO's note (revision B's or C's), whose table gives the instances added and moved and, in the row named
after the start layout, that layout's instances other than fill and tap cells. Each count must be at most the given
percentage of that count, rounded down: 3% added and 2% moved for revision B (the requirements' Revision B), 1% and
0.5% for revision C. Sign-off's goals hold the final layout to the limits files' counts; this holds the ECO's own
note to the shares of the layout that it changed.
"""

import re
import sys
from fractions import Fraction


def main():
    if len(sys.argv) != 4:
        print("usage: check_eco_share.py NOTE ADDED_PERCENT MOVED_PERCENT")
        return 2
    path, added_percent, moved_percent = sys.argv[1], Fraction(sys.argv[2]), Fraction(sys.argv[3])
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL cannot read the ECO note: {error}")
        return 1
    counts = {}
    start = None
    for line in text.splitlines():
        match = re.match(r"^(added|moved)\s+(\d+)\s+\d+\.\d+%$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^(revision [A-Z])\s+(\d+)$", line.strip())
        if match:
            start = (match.group(1), int(match.group(2)))
    failures = []
    if start is None:
        failures.append(f"{path} gives no instance count of the start layout")
    for kind in ("added", "moved"):
        if kind not in counts:
            failures.append(f"{path} gives no count of instances {kind}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    name, total = start
    for kind, percent in (("added", added_percent), ("moved", moved_percent)):
        bound = int(total * percent / 100)
        if counts[kind] > bound:
            failures.append(f"{counts[kind]} instances {kind}, more than {float(percent):g}% of {name}'s {total} ({bound})")
        else:
            print(f"ok {counts[kind]} instances {kind}, at most {float(percent):g}% of {name}'s {total} ({bound})")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

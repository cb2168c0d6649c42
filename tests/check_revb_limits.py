"""Revision B's limits equal revision A's locked limits but for the ECO's own bars.

Revision B's sign-off reads a limits file of its own, so that its constraint check can hold the 60 ps hold
uncertainty and the 1.0 ns transition limit, which the locked file sets to 40 ps and 1.5 ns. This compares the two
files and fails on any other difference.
"""

import copy
import sys
import tomllib

REVISION_A = "signoff/srg.limits.toml"
REVISION_B = "signoff/srg_revb.limits.toml"

HOLD_UNCERTAINTY_NS = 0.06
MAX_SLEW_NS = 1.0
ECO_GOALS = {"cells_added", "cells_moved"}


def load(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def expected_from(revision_a):
    expected = copy.deepcopy(revision_a)
    expected["timing"]["max_slew_ns"] = MAX_SLEW_NS
    for clock in expected["timing"]["clock"]:
        clock["uncertainty_ns"] = [HOLD_UNCERTAINTY_NS, clock["uncertainty_ns"][1]]
    return expected


def main():
    revision_a = load(sys.argv[1] if len(sys.argv) > 1 else REVISION_A)
    revision_b = load(sys.argv[2] if len(sys.argv) > 2 else REVISION_B)

    # The ECO's own goals come on top of revision A's
    goals = revision_b.get("goal", [])
    eco_goals = [goal for goal in goals if goal.get("figure") in ECO_GOALS]
    revision_b["goal"] = [goal for goal in goals if goal.get("figure") not in ECO_GOALS]
    if sorted(goal["figure"] for goal in eco_goals) != sorted(ECO_GOALS):
        print(f"FAIL {REVISION_B}: the ECO goals {sorted(ECO_GOALS)} must each appear once")
        return 1

    expected = expected_from(revision_a)
    failures = []
    for key in sorted(set(expected) | set(revision_b)):
        if expected.get(key) != revision_b.get(key):
            failures.append(f"{key}: revision B has {revision_b.get(key)!r}, expected {expected.get(key)!r}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"ok revision B's limits equal revision A's, with hold uncertainty {HOLD_UNCERTAINTY_NS} ns, "
          f"transition limit {MAX_SLEW_NS} ns and the goals {', '.join(sorted(ECO_GOALS))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

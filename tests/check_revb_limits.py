"""Revision B's limits equal revision A's locked limits but for the ECO's own bars, revision C's equal revision B's,
the compact derivative's equal revision C's but for the die area and the ECO goals, and metal revision M1's equal
the compact derivative's but for its own goals, the five flop levels derivative's equal the compact derivative's
but for the cell ceiling and the die area, and the low-power stepping's equal the compact derivative's but for the
cell ceiling, the die area, the power goal and the power mode and corner.

Revision B's sign-off reads a limits file of its own, so that its constraint check can hold the 60 ps hold
uncertainty and the 1.0 ns transition limit, which the locked file sets to 40 ps and 1.5 ns. Revision C keeps
revision B's limits with the bounds of its own ECO. The compact derivative takes revision C's limits with the next
chip's slot as its die area and no ECO goals. Metal revision M1 keeps the compact derivative's limits and adds no
cell added, removed, resized or moved. The five flop levels derivative keeps the compact derivative's limits with
its own cell ceiling and die area. The low-power stepping keeps them with revision A's outline as its die area,
its own cell ceiling, a power goal, and the functional mode and slow corner for power. This compares the files and
fails on any other difference.

The ECO goals' bounds are compared with the figures they stand for: revision B's with 3% and 2% of revision A's
31,671 instances other than fill and tap cells, rounded down (the requirements' Revision B), and revision C's with 1%
and 0.5% of revision B's 31,673 instances, rounded down (the specification's section Revision C). A bound that
differs from its figure, looser or tighter, fails.
"""

import copy
import sys
import tomllib

REVISION_A = "signoff/srg.limits.toml"
REVISION_B = "signoff/srg_revb.limits.toml"
REVISION_C = "signoff/srg_revc.limits.toml"
COMPACT = "signoff/srg_compact.limits.toml"
METAL_M1 = "signoff/srg_compact_m1.limits.toml"
FLOP_LEVELS_5 = "signoff/srg_fl5.limits.toml"
LOW_POWER = "signoff/srg_lp.limits.toml"

HOLD_UNCERTAINTY_NS = 0.06
MAX_SLEW_NS = 1.0
ECO_GOALS = {"cells_added", "cells_moved"}
# Revision B: up to 3% of revision A's instances added and 2% moved, rounded down
REVISION_A_INSTANCES = 31671
REVISION_B_BOUNDS = {"cells_added": REVISION_A_INSTANCES * 3 // 100, "cells_moved": REVISION_A_INSTANCES * 2 // 100}
# Revision C: up to 1% of revision B's instances added and 0.5% moved, rounded down, as its specification gives them
REVISION_B_INSTANCES = 31673
REVISION_C_BOUNDS = {"cells_added": REVISION_B_INSTANCES // 100, "cells_moved": REVISION_B_INSTANCES // 200}
METAL_GOALS = {"cells_added", "cells_removed", "cells_resized", "cells_moved"}
# The next chip's slot, 2,468 x 1,542.5 um
SLOT_AREA_UM2 = 3806890
# Five flop levels: about 23,200 synthesized cells doubled, and the 45% outline at 44%
FL5_CELLS = 46400
FL5_AREA_UM2 = 5700000
# Low-power stepping: about 26,400 synthesized cells doubled, revision A's outline, 120 mW at ss in func
LP_CELLS = 52800
LP_AREA_UM2 = 4761152
LP_POWER_MW = 120.0
LP_POWER_MODE = "func"
LP_POWER_CORNER = "ss_100C_1v60"


def load(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def expected_from(revision_a):
    expected = copy.deepcopy(revision_a)
    expected["timing"]["max_slew_ns"] = MAX_SLEW_NS
    for clock in expected["timing"]["clock"]:
        clock["uncertainty_ns"] = [HOLD_UNCERTAINTY_NS, clock["uncertainty_ns"][1]]
    return expected


def split_goals(limits, path, bounds, failures):
    """Takes the ECO goals out of a limits file, which must give each once, with the bound that bounds names."""
    goals = limits.get("goal", [])
    eco_goals = [goal for goal in goals if goal.get("figure") in ECO_GOALS]
    limits["goal"] = [goal for goal in goals if goal.get("figure") not in ECO_GOALS]
    if sorted(goal["figure"] for goal in eco_goals) != sorted(ECO_GOALS):
        failures.append(f"{path}: the ECO goals {sorted(ECO_GOALS)} must each appear once")
    for goal in eco_goals:
        expected = {"figure": goal["figure"], "max": bounds[goal["figure"]]}
        if goal != expected:
            failures.append(f"{path}: goal {goal!r}, expected at most {expected['max']}")


def split_die_area(limits, path, failures):
    """Takes the die area goal out of a limits file, which must give it once, and returns its bound."""
    goals = limits.get("goal", [])
    area_goals = [goal for goal in goals if goal.get("figure") == "die_area_um2"]
    limits["goal"] = [goal for goal in goals if goal.get("figure") != "die_area_um2"]
    if len(area_goals) != 1:
        failures.append(f"{path}: the die area goal must appear once, not {len(area_goals)} times")
        return None
    return area_goals[0]


def compare(expected, actual, label, failures):
    for key in sorted(set(expected) | set(actual)):
        if expected.get(key) != actual.get(key):
            failures.append(f"{key}: {label} has {actual.get(key)!r}, expected {expected.get(key)!r}")


def main():
    defaults = [REVISION_A, REVISION_B, REVISION_C, COMPACT, METAL_M1, FLOP_LEVELS_5, LOW_POWER]
    paths = sys.argv[1:] + defaults[len(sys.argv) - 1:]
    revision_a, revision_b, revision_c, compact, metal_m1, flop_levels_5, low_power = (load(path) for path in paths)
    failures = []

    # The ECO goals of each revision come on top of the limits that it carries
    split_goals(revision_b, paths[1], REVISION_B_BOUNDS, failures)
    split_goals(revision_c, paths[2], REVISION_C_BOUNDS, failures)
    compare(expected_from(revision_a), revision_b, "revision B", failures)
    compare(revision_b, revision_c, "revision C", failures)

    # The compact derivative: revision C's limits with the slot as its die area and no ECO goals
    compact_full = copy.deepcopy(compact)
    compact_base = copy.deepcopy(compact)
    revision_c_base = copy.deepcopy(revision_c)
    split_die_area(revision_c_base, paths[2], failures)
    slot = split_die_area(compact, paths[3], failures)
    if slot is not None and slot != {"figure": "die_area_um2", "max": SLOT_AREA_UM2}:
        failures.append(f"{paths[3]}: die area goal {slot!r}, expected at most {SLOT_AREA_UM2} um2")
    compare(revision_c_base, compact, "the compact derivative", failures)

    # Metal revision M1: the compact derivative's limits, full, with a bound of 0 on each of its own goals
    goals = metal_m1.get("goal", [])
    metal_goals = [goal for goal in goals if goal.get("figure") in METAL_GOALS]
    metal_m1["goal"] = [goal for goal in goals if goal.get("figure") not in METAL_GOALS]
    if sorted(goal["figure"] for goal in metal_goals) != sorted(METAL_GOALS):
        failures.append(f"{paths[4]}: the goals {sorted(METAL_GOALS)} must each appear once")
    for goal in metal_goals:
        if goal != {"figure": goal["figure"], "max": 0}:
            failures.append(f"{paths[4]}: goal {goal!r}, expected at most 0")
    compare(compact_full, metal_m1, "metal revision M1", failures)

    # Five flop levels: the compact derivative's limits with a cell ceiling and die area of its own
    outline = split_die_area(flop_levels_5, paths[5], failures)
    if outline is not None and outline != {"figure": "die_area_um2", "max": FL5_AREA_UM2}:
        failures.append(f"{paths[5]}: die area goal {outline!r}, expected at most {FL5_AREA_UM2} um2")
    split_die_area(compact_base, paths[3], [])
    compact_power = copy.deepcopy(compact_base)
    if flop_levels_5.get("cells") != FL5_CELLS:
        failures.append(f"{paths[5]}: cells {flop_levels_5.get('cells')!r}, expected {FL5_CELLS}")
    flop_levels_5["cells"] = compact_base.get("cells")
    compare(compact_base, flop_levels_5, "the five flop levels derivative", failures)

    # Low-power stepping: the compact derivative's limits with revision A's outline, a cell ceiling, a power goal and
    # the mode and corner of the power figure of its own
    outline = split_die_area(low_power, paths[6], failures)
    if outline is not None and outline != {"figure": "die_area_um2", "max": LP_AREA_UM2}:
        failures.append(f"{paths[6]}: die area goal {outline!r}, expected at most {LP_AREA_UM2} um2")
    goals = low_power.get("goal", [])
    power_goals = [goal for goal in goals if goal.get("figure") == "power_mw"]
    low_power["goal"] = [goal for goal in goals if goal.get("figure") != "power_mw"]
    if power_goals != [{"figure": "power_mw", "max": LP_POWER_MW}]:
        failures.append(f"{paths[6]}: power goal {power_goals!r}, expected one of at most {LP_POWER_MW} mW")
    if low_power.get("cells") != LP_CELLS:
        failures.append(f"{paths[6]}: cells {low_power.get('cells')!r}, expected {LP_CELLS}")
    low_power["cells"] = compact_power.get("cells")
    power = low_power.get("power", {})
    if power.get("mode") != LP_POWER_MODE or power.get("corner") != LP_POWER_CORNER:
        failures.append(f"{paths[6]}: power mode {power.get('mode')!r} and corner {power.get('corner')!r}, "
                        f"expected {LP_POWER_MODE!r} and {LP_POWER_CORNER!r}")
    power.pop("mode", None)
    power.pop("corner", None)
    compare(compact_power, low_power, "the low-power stepping", failures)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"ok revision B's limits equal revision A's, with hold uncertainty {HOLD_UNCERTAINTY_NS} ns, "
          f"transition limit {MAX_SLEW_NS} ns and the goals {', '.join(sorted(ECO_GOALS))} at most "
          f"{', '.join(str(REVISION_B_BOUNDS[goal]) for goal in sorted(ECO_GOALS))}, and revision C's "
          f"equal revision B's with those goals at most "
          f"{', '.join(str(REVISION_C_BOUNDS[goal]) for goal in sorted(ECO_GOALS))}, and the compact derivative's equal revision C's with the "
          f"slot's die area, at most {SLOT_AREA_UM2} um2, and no ECO goals, and metal revision M1's equal the "
          f"compact derivative's with at most 0 of {', '.join(sorted(METAL_GOALS))}, and the five flop levels "
          f"derivative's equal the compact derivative's with at most {FL5_CELLS} cells and {FL5_AREA_UM2} um2, and the "
          f"low-power stepping's equal the compact derivative's with at most {LP_CELLS} cells, {LP_AREA_UM2} um2 "
          f"and {LP_POWER_MW} mW in {LP_POWER_MODE} at {LP_POWER_CORNER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

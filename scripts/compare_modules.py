#!/usr/bin/env python3
"""Compare two hierarchical netlists module by module.

Every module other than the edited ones must have the same text in both. A module named as edited may differ,
and the name also covers its parameter variants (srg_flop_level covers srg_flop_level__0ceefcb7).

    compare_modules.py BEFORE AFTER [--edited MODULE ...]
"""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+([^\s(]+).*?^endmodule\b", re.M | re.S)


def read_modules(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1)
        if name in modules:
            raise ValueError(f"{path}: module {name} is written twice")
        modules[name] = match.group(0)
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def is_edited(name, edited):
    return name in edited or name.split("__")[0] in edited


def main():
    parser = argparse.ArgumentParser(description="Compare two hierarchical netlists module by module.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--edited", nargs="*", default=[], help="modules that the change may alter")
    args = parser.parse_args()

    try:
        before = read_modules(args.before)
        after = read_modules(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 2

    failed = 0
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            verdict = "only in " + (args.before if name in before else args.after)
        elif before[name] == after[name]:
            verdict = "identical"
        elif sorted(before[name].splitlines()) == sorted(after[name].splitlines()):
            verdict = "different, the same lines in another order"
        else:
            verdict = "different"
        allowed = verdict == "identical" or is_edited(name, args.edited)
        if not allowed:
            failed += 1
        print(f"{'ok  ' if allowed else 'FAIL'} {name}: {verdict}{' (edited)' if is_edited(name, args.edited) else ''}")

    unknown = [name for name in args.edited if not any(is_edited(module, [name]) for module in set(before) | set(after))]
    for name in unknown:
        print(f"FAIL edited module {name} is in neither netlist")
    failed += len(unknown)

    print(f"compare_modules: {len(set(before) | set(after))} modules, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

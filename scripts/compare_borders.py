"""Compare two files of border times module by module; only the modules named as edited may differ."""

import argparse
import sys


def read_blocks(path):
    """Lines of each module's block and its shape lines, by module name."""
    blocks = {}
    module = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "module":
                module = words[1]
                if module in blocks:
                    sys.exit(f"compare_borders: {path}:{number}: module {module} appears twice")
                blocks[module] = [line]
            elif words[0] == "shape":
                blocks.setdefault(words[1], []).append(line)
            elif module is None:
                sys.exit(f"compare_borders: {path}:{number}: a line outside any module")
            else:
                blocks[module].append(line)
    if not blocks:
        sys.exit(f"compare_borders: {path} holds no module")
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--edited", nargs="*", default=[], help="modules whose times may differ")
    arguments = parser.parse_args()

    before = read_blocks(arguments.before)
    after = read_blocks(arguments.after)
    failed = 0
    for module in sorted(set(before) | set(after)):
        if module not in before or module not in after:
            side = "before" if module not in before else "after"
            print(f"FAIL {module}: missing {side}")
            failed += 1
        elif before[module] == after[module]:
            print(f"ok   {module}: identical")
        elif module in arguments.edited:
            print(f"ok   {module}: different (edited)")
        else:
            print(f"FAIL {module}: different")
            failed += 1
    print(f"compare_borders: {len(set(before) | set(after))} modules, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

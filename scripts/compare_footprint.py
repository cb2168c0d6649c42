#!/usr/bin/env python3
"""Footprint and pin order of a hand-off against another's.

Usage: compare_footprint.py LEF PINS REFERENCE_LEF REFERENCE_PINS

The abstracts must give the same size, the same pins with the same direction and use, and the same port shapes
(layer and rectangle, supplies included); antenna figures may differ. The pin order files must list the same
pins on the same edges in the same order at the same places.
"""
import re
import sys


def read_lef(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] in ("DIRECTION", "USE"):
                pins[name][words[0].lower()] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    if size is None or not pins:
        raise ValueError(f"{path} gives no macro size or no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def read_pins(path):
    rows = []
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            edge, index, layer, x, y, pin = line.split()
            rows.append((edge, int(index), layer, round(float(x), 3), round(float(y), 3), pin))
    if not rows:
        raise ValueError(f"{path} lists no pins")
    return rows


def main(lef, pins, reference_lef, reference_pins):
    failures = []
    size, shapes = read_lef(lef)
    reference_size, reference_shapes = read_lef(reference_lef)
    if size != reference_size:
        failures.append(f"size {size[0]} x {size[1]} um against {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(shapes) ^ set(reference_shapes)):
        failures.append(f"pin {name} is in only one abstract")
    for name in sorted(set(shapes) & set(reference_shapes)):
        if shapes[name] != reference_shapes[name]:
            failures.append(f"pin {name} differs in direction, use or shapes")

    rows = read_pins(pins)
    reference_rows = read_pins(reference_pins)
    if len(rows) != len(reference_rows):
        failures.append(f"{len(rows)} pins in the order file against {len(reference_rows)}")
    for row, reference_row in zip(rows, reference_rows):
        if row != reference_row:
            failures.append(f"order file row {row} against {reference_row}")
            break

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"ok footprint {size[0]} x {size[1]} um and {len(shapes)} pins with the same shapes as {reference_lef}")
    print(f"ok pin order: {len(rows)} pins on the same edges, in the same order and at the same places as "
          f"{reference_pins}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))

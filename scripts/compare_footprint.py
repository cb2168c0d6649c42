#!/usr/bin/env python3
"""Footprint and pin order of a hand-off against another's.

Usage: compare_footprint.py LEF PINS REFERENCE_LEF REFERENCE_PINS

The abstracts must give the same size, the same pins with the same direction and use, and the same port shapes:
each signal pin on the same layer, edge and span along the edge, the supplies' shapes exactly. How deep a signal
pin reaches into the die may differ, and the largest difference is reported; antenna figures may differ. The pin
order files must list the same pins on the same edges in the same order at the same places along the edge.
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


def edge_shapes(shapes, size):
    """Each shape as (layer, edge, span along the edge) and its depth into the die, or None off every edge."""
    width, height = (float(value) for value in size)
    result = []
    for layer, (x0, y0, x1, y1) in shapes:
        if y0 == 0.0:
            result.append(((layer, "south", x0, x1), y1))
        elif y1 == height:
            result.append(((layer, "north", x0, x1), height - y0))
        elif x0 == 0.0:
            result.append(((layer, "west", y0, y1), x1))
        elif x1 == width:
            result.append(((layer, "east", y0, y1), width - x0))
        else:
            return None
    return result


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
    deeper = []
    for name in sorted(set(shapes) & set(reference_shapes)):
        pin, reference = shapes[name], reference_shapes[name]
        if (pin["direction"], pin["use"]) != (reference["direction"], reference["use"]):
            failures.append(f"pin {name} differs in direction or use")
            continue
        if pin["shapes"] == reference["shapes"]:
            continue
        edges = edge_shapes(pin["shapes"], size)
        reference_edges = edge_shapes(reference["shapes"], reference_size)
        if pin["use"] != "SIGNAL" or edges is None or reference_edges is None \
                or [key for key, _ in edges] != [key for key, _ in reference_edges]:
            failures.append(f"pin {name} differs in its layer, edge or place")
            continue
        deeper.append(max(abs(depth - other) for (_, depth), (_, other) in zip(edges, reference_edges)))

    rows = read_pins(pins)
    reference_rows = read_pins(reference_pins)
    if len(rows) != len(reference_rows):
        failures.append(f"{len(rows)} pins in the order file against {len(reference_rows)}")
    for row, reference_row in zip(rows, reference_rows):
        # The centre across the edge moves with the pin's depth, which the abstracts are compared for above
        along = 3 if row[0] in ("south", "north") else 4
        kept = row[:3] + row[along:along + 1] + row[5:]
        if kept != reference_row[:3] + reference_row[along:along + 1] + reference_row[5:]:
            failures.append(f"order file row {row} against {reference_row}")
            break

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"ok footprint {size[0]} x {size[1]} um and {len(shapes)} pins on the same layers, edges and places as "
          f"{reference_lef}")
    print(f"FIGURE pins_of_another_depth {len(deeper)}")
    print(f"FIGURE pin_depth_difference_um {max(deeper, default=0.0):.3f}")
    print(f"ok pin order: {len(rows)} pins on the same edges, in the same order and at the same places as "
          f"{reference_pins}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))

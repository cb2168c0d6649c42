# Pin order file of a hand-off against the final DEF it was written from
#   python3 scripts/check_pin_order.py PINS_FILE DEF_FILE [--same-order-as OTHER_PINS_FILE]
#
# Every signal pin of the DEF must be listed on the same edge, index and layer, with its centre within
# 0.001 um. With --same-order-as, the two pins files must also list the same pins on each edge in the
# same order, so that a new layout keeps the pin sides of an earlier one. Their coordinates may differ.

import argparse
import re
import sys

EDGES = ("south", "east", "north", "west")
TOLERANCE_UM = 0.001

PIN_LINE = re.compile(r"(south|east|north|west)\s+(\d+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+)")
DIE_LINE = re.compile(r"#\s*die\s+(\d+\.\d+)\s+x\s+(\d+\.\d+)\s+um")

# Offset of a shape from its pin's location, by DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_pins(path):
    """Die size and pin lines (edge, index, layer, x, y, name) of a pins file, in file order."""
    die = None
    pins = []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None, []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("#"):
            match = DIE_LINE.fullmatch(text)
            if match:
                die = (float(match[1]), float(match[2]))
            continue
        match = PIN_LINE.fullmatch(text)
        if not match:
            fail(f"{path} line {number} cannot be parsed: {line!r}")
            continue
        edge, index, layer, x, y, name = match.groups()
        pins.append((edge, int(index), layer, float(x), float(y), unescape(name)))

    if not pins:
        fail(f"{path} lists no pins")
    if die is None:
        fail(f"{path} has no die size in its header")

    # Each edge must be listed in index order
    for edge in EDGES:
        indices = [pin[1] for pin in pins if pin[0] == edge]
        if indices != list(range(len(indices))):
            first = next(i for i, index in enumerate(indices) if index != i)
            fail(f"{path}: the {edge} edge is out of order, index {indices[first]} comes where {first} belongs")
    return die, pins


def read_def(path):
    """Die size and signal pins of a DEF, sorted along each edge as the pins file is."""
    units = None
    die = None
    section = []
    try:
        with open(path) as file:
            inside = False
            for line in file:
                if not inside:
                    match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                    if match:
                        units = int(match[1])
                    if re.match(r"\s*DIEAREA\b", line):
                        points = [int(value) for value in re.findall(r"-?\d+", line)]
                        xs, ys = points[0::2], points[1::2]
                        die = (min(xs), min(ys), max(xs), max(ys))
                    inside = re.match(r"\s*PINS\b", line) is not None
                elif re.match(r"\s*END\s+PINS\b", line):
                    break
                else:
                    section.append(line)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
        return None, []
    if not units or not die or not section:
        fail(f"{path} lacks its UNITS, DIEAREA or PINS section")
        return None, []

    # One entry per shape, as the writer lists them
    x_min, y_min, x_max, y_max = die
    edges = {edge: [] for edge in EDGES}
    text = " ".join(section).replace("(", " ( ").replace(")", " ) ")
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        name = unescape(tokens[1])
        if any(tokens[i] == "USE" and tokens[i + 1] in ("POWER", "GROUND") for i in range(len(tokens) - 1)):
            continue
        try:
            ports = port_shapes(tokens)
        except (ValueError, IndexError, KeyError):
            fail(f"pin {name} of {path} cannot be parsed")
            continue
        if not ports:
            fail(f"pin {name} of {path} has no placed shape")
        for layer, box in ports:
            left, bottom, right, top = box
            x = (left + right) // 2
            y = (bottom + top) // 2
            if bottom == y_min:
                edges["south"].append((x, layer, x, y, name))
            elif right == x_max:
                edges["east"].append((y, layer, x, y, name))
            elif top == y_max:
                edges["north"].append((x, layer, x, y, name))
            elif left == x_min:
                edges["west"].append((y, layer, x, y, name))
            else:
                fail(f"pin {name} of {path} has a shape that touches no die edge")

    pins = []
    for edge in EDGES:
        for index, (_, layer, x, y, name) in enumerate(sorted(edges[edge], key=lambda pin: pin[0])):
            pins.append((edge, index, layer, (x - x_min) / units, (y - y_min) / units, name))
    return ((x_max - x_min) / units, (y_max - y_min) / units), pins


def port_shapes(tokens):
    """(layer, box) of each shape of one DEF pin, moved to where its port is placed."""
    ports = []
    shapes = []
    for i, token in enumerate(tokens):
        if token == "PORT":
            shapes = []
        elif token == "LAYER":
            start = tokens.index("(", i)
            shapes.append((tokens[i + 1], [int(tokens[start + k]) for k in (1, 2, 5, 6)]))
        elif token in ("POLYGON", "VIA"):
            raise ValueError(token)
        elif token in ("PLACED", "FIXED", "COVER"):
            origin_x, origin_y = int(tokens[i + 2]), int(tokens[i + 3])
            turn = ORIENTATIONS[tokens[i + 5]]
            for layer, (x1, y1, x2, y2) in shapes:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                ports.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                      origin_x + max(ax, bx), origin_y + max(ay, by))))
    return ports


def by_name(pins):
    grouped = {}
    for pin in sorted(pins, key=lambda pin: (EDGES.index(pin[0]), pin[1])):
        grouped.setdefault(pin[5], []).append(pin)
    return grouped


def compare_with_def(pins_path, listed, derived):
    listed_names = by_name(listed)
    derived_names = by_name(derived)
    for name in sorted(derived_names.keys() - listed_names.keys()):
        fail(f"{name} is in the DEF, not in {pins_path}")
    for name in sorted(listed_names.keys() - derived_names.keys()):
        fail(f"{name} is in {pins_path}, not in the DEF")

    for name in sorted(listed_names.keys() & derived_names.keys()):
        ours, theirs = listed_names[name], derived_names[name]
        if len(ours) != len(theirs):
            fail(f"{name} has {len(ours)} lines in {pins_path} and {len(theirs)} shapes in the DEF")
            continue
        for (edge, index, layer, x, y, _), (def_edge, def_index, def_layer, def_x, def_y, _) in zip(ours, theirs):
            if (edge, index, layer) != (def_edge, def_index, def_layer):
                fail(f"{name} is {edge} {index} {layer} in {pins_path}, {def_edge} {def_index} {def_layer} in the DEF")
            if abs(x - def_x) > TOLERANCE_UM or abs(y - def_y) > TOLERANCE_UM:
                fail(f"{name} is at ({x:.3f}, {y:.3f}) um in {pins_path}, ({def_x:.3f}, {def_y:.3f}) in the DEF")


def compare_order(pins_path, listed, other_path, other):
    for edge in EDGES:
        ours = [pin[5] for pin in sorted(listed, key=lambda pin: pin[1]) if pin[0] == edge]
        theirs = [pin[5] for pin in sorted(other, key=lambda pin: pin[1]) if pin[0] == edge]
        if ours == theirs:
            continue
        first = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        mine = ours[first] if first < len(ours) else "nothing"
        previous = theirs[first] if first < len(theirs) else "nothing"
        fail(f"the {edge} edge has {len(ours)} pins in {pins_path} and {len(theirs)} in {other_path}, "
             f"and index {first} is {mine} against {previous}")


def main():
    parser = argparse.ArgumentParser(description="Compare a pin order file with the DEF it was written from.")
    parser.add_argument("pins")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--same-order-as", metavar="OTHER_PINS")
    arguments = parser.parse_args()

    die, listed = read_pins(arguments.pins)
    def_die, derived = read_def(arguments.def_file)
    if die and def_die and any(abs(a - b) > TOLERANCE_UM for a, b in zip(die, def_die)):
        fail(f"{arguments.pins} gives the die as {die[0]:.3f} x {die[1]:.3f} um, "
             f"the DEF as {def_die[0]:.3f} x {def_die[1]:.3f}")
    if listed and derived:
        compare_with_def(arguments.pins, listed, derived)

    if arguments.same_order_as:
        _, other = read_pins(arguments.same_order_as)
        if listed and other:
            compare_order(arguments.pins, listed, arguments.same_order_as, other)

    if failures:
        print(f"FAILED: {len(failures)}")
        return 1
    edges = [edge for edge in EDGES if any(pin[0] == edge for pin in listed)]
    print(f"ok pin order: {len(listed)} pins equal the DEF, on the {' and '.join(edges)} edges")
    if arguments.same_order_as:
        print(f"ok pin order: same pins on the same edges in the same order as {arguments.same_order_as}")
    print(f"FIGURE pin_order_pins {len(listed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

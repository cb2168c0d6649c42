#!/usr/bin/env python3
"""Routed nets across the west channels of the five flop levels derivative, from its final DEF.

Usage: report_channel_crossings.py FINAL_DEF

Counts the nets whose horizontal wires cross the middle of level 5's column, in the gap between its macros, in
the channel above the west columns and under level 5, and the nets whose vertical wires cross the middle of level
6's pair gap inside the step channel, with the wire segments on each layer.
"""
import collections
import re
import sys

# Macro footprints in um, from the kit's LEF
SIZES = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5),
    "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54),
}
MACRO = re.compile(r"^\s*- (\S*u_level(\d)\S*u_mem_([ab])\S*u_macro) (\S+) \+ \S+ \( (\d+) (\d+) \) (\S+)", re.M)
NET = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.M | re.S)
SEGMENT = re.compile(r"(?:ROUTED|NEW) (met\d) (?:\d+ )?\( (\d+) (\d+)(?: \d+)? \) ?(?:\( (\*|\d+) (\*|\d+)(?: \d+)? \))?")


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for match in MACRO.finditer(text):
        width, height = SIZES[match.group(4)]
        x, y = int(match.group(5)) / units, int(match.group(6)) / units
        if match.group(7) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[match.group(2) + match.group(3)] = (x, y, x + width, y + height)
    if sorted(boxes) != ["5a", "5b", "6a", "6b", "7a", "7b", "8a", "8b", "9a", "9b"]:
        sys.exit(f"expected the ten macros of levels 5 to 9, found {sorted(boxes)}")

    cut_x = (boxes["5a"][0] + boxes["5a"][2]) / 2
    bands = {
        "level 5's gap": (boxes["5b"][3], boxes["5a"][1]),
        "above the west columns": (boxes["5a"][3], min(boxes["7a"][1], boxes["7b"][1])),
        "under level 5": (0.0, boxes["5b"][1]),
    }
    step_x = (boxes["6a"][2], boxes["5a"][0])
    cut_y = (boxes["6b"][3] + boxes["6a"][1]) / 2

    nets = collections.defaultdict(set)
    layers = collections.defaultdict(collections.Counter)
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for net in NET.finditer(body):
        for segment in SEGMENT.finditer(net.group(2)):
            if segment.group(4) is None:
                continue
            layer = segment.group(1)
            x0, y0 = int(segment.group(2)) / units, int(segment.group(3)) / units
            x1 = x0 if segment.group(4) == "*" else int(segment.group(4)) / units
            y1 = y0 if segment.group(5) == "*" else int(segment.group(5)) / units
            if y0 == y1 and min(x0, x1) < cut_x < max(x0, x1):
                for name, (low, high) in bands.items():
                    if low < y0 < high:
                        nets[name].add(net.group(1))
                        layers[name][layer] += 1
            if x0 == x1 and step_x[0] < x0 < step_x[1] and min(y0, y1) < cut_y < max(y0, y1):
                nets["step channel"].add(net.group(1))
                layers["step channel"][layer] += 1

    for name in list(bands) + ["step channel"]:
        counts = ", ".join(f"{layer} {count}" for layer, count in sorted(layers[name].items()))
        print(f"FIGURE crossings {name}: {len(nets[name])} nets ({counts or 'none'})")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])

# Pin shapes of the top cell drawn on their metal too
#   klayout -b -rd input=6_final.gds -rd output=srg.gds -r pin_shapes.py
#
# The flow streams the block's pins on the pin datatype (16) alone, so the chip's
# router could stop its wires short of them. Each one is copied to the drawing
# datatype (20) of the same layer, li1 to met5.

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for layer in range(67, 73):
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer, 20)
    shapes = top.shapes(pin)
    for shape in shapes.each():
        if not shape.is_text():
            top.shapes(drawing).insert(shape)
            copied += 1

if copied == 0:
    raise RuntimeError("no pin shapes in " + input)
layout.write(output)
print(f"pin_shapes: {copied} pin shapes drawn on datatype 20 in {output}")

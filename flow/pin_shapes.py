# Pin shapes of the block's ports as metal

import pya

# Ports are streamed on the pin datatype (16) alone. A copy on the drawing
# datatype (20) lets the wires of the level above end on them.
metal_layers = (67, 68, 69, 70, 71, 72)
pin_datatype = 16
drawing_datatype = 20

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for layer in metal_layers:
    source = layout.find_layer(layer, pin_datatype)
    if source is None:
        continue
    target = layout.layer(layer, drawing_datatype)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1
layout.write(gds)
print(f"pin_shapes: {copied} port shapes copied to the drawing datatype in {top.name}")

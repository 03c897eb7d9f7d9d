# Pin shapes on the drawing layers

import pya

# Copy each pin shape of the top cell to its metal's drawing datatype. The
# stream puts pins on datatype 251 alone, so a top's wire that ends on a
# pin beyond this block's own wire would touch no drawn metal.
PIN_DATATYPE = 251

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
layout.write(output)
print(f"gds pins: copied {copied} pin shapes to the drawing layers of {top.name}")

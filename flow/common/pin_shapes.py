# Gives every pin shape of the top cell drawing metal of its layer, so that a
# parent's wires and the decks see metal under each pin. IHP's pin and
# drawing datatypes are 2 and 0 (sky130's are 16 and 20).
# klayout -b -r pin_shapes.py -rd input=IN.gds -rd output=OUT.gds [-rd pin=2 -rd drawing=0]

import pya

source = globals().get("input")
target = globals().get("output")
pin = int(globals().get("pin", 2))
drawing = int(globals().get("drawing", 0))

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

added = 0
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin or top.shapes(index).is_empty():
        continue
    metal = layout.layer(info.layer, drawing)
    shapes = pya.Region(top.shapes(index))
    missing = shapes - pya.Region(top.begin_shapes_rec(metal))
    top.shapes(metal).insert(missing)
    pins += shapes.count()
    added += missing.count()

layout.write(target)
print(f"pin_shapes: {pins} pin shapes in {top.name}, {added} given drawing metal (datatype {pin} to {drawing})")

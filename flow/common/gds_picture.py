import pya

source = globals().get("input")
target = globals().get("output")
width = int(globals().get("width", 1000))

gds = pya.Layout()
gds.read(source)
top = gds.top_cell()
die = top.bbox()

# picture layers, from the bottom of the stack up
styles = [
    ("partition area", 0xe4e9f2, 0xe4e9f2, False, 1),
    ("partition cells", 0x5b8fd0, 0x5b8fd0, False, 1),
    ("top cells", 0xe08214, 0xe08214, False, 1),
    ("sram", 0x1b6b1b, 0x2ca02c, False, 1),
    ("outline", 0x1f3b73, 0x1f3b73, True, 2),
    ("die", 0x000000, 0x000000, True, 2),
    ("pins", 0xd62728, 0xd62728, False, 1),
]
picture = pya.Layout()
picture.dbu = gds.dbu
canvas = picture.create_cell(top.name)
layer = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(styles)}

def add(name, box):
    canvas.shapes(layer[name]).insert(box)

# fillers and vias are left out so that the channels and empty rows show
def kind(cell):
    if cell.name.startswith(("VIA", "sg13g2_fill")):
        return None
    if cell.name.startswith("sg13g2_"):
        return "cells"
    if cell.name.startswith("RM_"):
        return "sram"
    return "partition"

# top level, and one level down into each partition
for inst in top.each_inst():
    what = kind(inst.cell)
    if what == "cells":
        add("top cells", inst.bbox())
    elif what == "sram":
        add("sram", inst.bbox())
    elif what == "partition":
        add("partition area", inst.bbox())
        add("outline", inst.bbox())
        for child in inst.cell.each_inst():
            inner = kind(child.cell)
            if inner == "cells":
                add("partition cells", child.bbox().transformed(inst.trans))
            elif inner == "sram":
                add("sram", child.bbox().transformed(inst.trans))

add("die", die)

# signal pins on Metal2 to Metal5
# each pin is grown by 8 um, because at 1000 px a real pin is below one pixel
grow = int(8 / gds.dbu)
for metal in (10, 30, 50, 67):
    index = gds.find_layer(metal, 2)
    if index is not None:
        for shape in top.shapes(index).each():
            add("pins", shape.bbox().enlarged(grow, grow) & die)

# drawing
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, (name, frame, fill, hollow, line) in enumerate(styles):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (number + 1)
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 1 if hollow else 0
    props.width = line
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

area = die.to_dtype(gds.dbu).enlarged(15, 15)
height = int(round(width * area.height() / area.width()))
view.resize(width, height)
view.zoom_box(area)
view.save_image(target, width, height)

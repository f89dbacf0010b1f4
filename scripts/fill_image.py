# $PYTHON_EXE scripts/fill_image.py LAYOUT.gds OUT.png LAYER X0 Y0 X1 Y1: one metal layer of a window of the layout,
# wires and pins in one colour and fill in another, at 2000 pixels wide
import sys

import klayout.db as db
import klayout.lay as lay

layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
gds, png, layer = sys.argv[1:4]
x0, y0, x1, y1 = (float(value) for value in sys.argv[4:8])

view = lay.LayoutView()
view.load_layout(gds)
view.max_hier()
view.clear_layers()
number = layers[layer]
for datatype, colour, name in [(0, 0x3060ff, layer), (2, 0x3060ff, layer + " pin"), (22, 0xffa020, layer + " fill")]:
    props = lay.LayerPropertiesNode()
    props.source = "%d/%d@1" % (number, datatype)
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.zoom_box(db.DBox(x0, y0, x1, y1))
width = 2000
view.save_image(png, width, int(width * (y1 - y0) / (x1 - x0)))

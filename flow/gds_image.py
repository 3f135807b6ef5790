# ----------------------------------------------------------------------
# gds_image.py  Small picture of the routed layout
# ----------------------------------------------------------------------
#
# klayout -zz -r flow/gds_image.py -rd in_file=GDS -rd layer_props=LYP
#   -rd out_file=PNG -rd size=PIXELS [-rd box=X0,Y0,X1,Y1 in um]

import pya

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(in_file)
view.load_layer_props(layer_props)
view.max_hier()
if "box" in globals() and box:
    x0, y0, x1, y1 = (float(value) for value in box.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()

# Fill would hide the wiring, so its datatype stays dark
for layer in view.each_layer():
    if layer.source_datatype == 22:
        layer.visible = False

pixels = int(size)
view.save_image(out_file, pixels, pixels)

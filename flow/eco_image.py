# ----------------------------------------------------------------------
# eco_image.py  Picture of a metal-only change against its base
# ----------------------------------------------------------------------
#
# klayout -zz -r flow/eco_image.py -rd base=GDS -rd eco=GDS -rd box=X0,Y0,X1,Y1
#   -rd out_file=PNG -rd size=PIXELS
#
# The cells' Activ and GatPoly of the changed layout are drawn dim, and
# the wiring that differs from the base bright, layer by layer.

import sys

import pya

WIRING = [("Metal1", 8, "#4060ff"), ("Metal2", 10, "#ff4040"), ("Metal3", 30, "#30c030"),
          ("Metal4", 50, "#ffb000"), ("Metal5", 67, "#c040ff"), ("Via1", 19, "#ffffff"),
          ("Via2", 29, "#ffffff"), ("Via3", 49, "#ffffff"), ("Via4", 66, "#ffffff")]
BACKGROUND = [("Activ", 1, "#303840"), ("GatPoly", 5, "#383030")]


def read(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"eco_image: {path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cells()[0]


def shapes(layout, top, layer, window):
    index = layout.find_layer(pya.LayerInfo(layer, 0))
    if index is None:
        return pya.Region()
    region = pya.Region(top.begin_shapes_rec_overlapping(index, window))
    return region & pya.Region(window)


base_layout, base_top = read(base)
eco_layout, eco_top = read(eco)
x0, y0, x1, y1 = (float(value) for value in box.split(","))
window = pya.DBox(x0, y0, x1, y1).to_itype(eco_layout.dbu)

picture = pya.Layout()
picture.dbu = eco_layout.dbu
cell = picture.create_cell("eco")
changed = 0
for name, layer, colour in BACKGROUND + WIRING:
    region = shapes(eco_layout, eco_top, layer, window)
    if (name, layer, colour) in WIRING:
        region = region ^ shapes(base_layout, base_top, layer, window)
        changed += region.count()
        print(f"eco_image: {name} {region.count()} shapes differ in the window")
    cell.shapes(picture.layer(layer, 0)).insert(region)
if changed == 0:
    sys.exit("eco_image: no wiring differs in the window")

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, layer, colour in BACKGROUND + WIRING:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if (name, layer, colour) in WIRING else 5
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(x0, y0, x1, y1))
pixels = int(size)
view.save_image(out_file, pixels, pixels)

# ----------------------------------------------------------------------
# check_base_xor.py  Base-layer XOR of a metal-only ECO against its start
# ----------------------------------------------------------------------

import os
import sys
import xml.etree.ElementTree as tree

try:
    import klayout.db as db
except ImportError:
    import pya as db

INTERCONNECT = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
TILE_UM  = 400.0
THREADS  = 4


class Counter(db.TileOutputReceiver):
    def __init__(self):
        self.polygons = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.polygons += obj.count()


def fail(message):
    print(f"BASE XOR FAIL: {message}")
    sys.exit(1)


# Layer names of the kit, by GDS layer and datatype
def kit_layers():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    for node in tree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# ======================================================================
# Inputs
# ======================================================================

if "frozen" in globals() and "eco" in globals():
    frozen_path, eco_path = frozen, eco
elif len(sys.argv) == 3:
    frozen_path, eco_path = sys.argv[1], sys.argv[2]
else:
    fail("usage: check_base_xor.py FROZEN.gds ECO.gds")

names = kit_layers()
interconnect = {key[0] for key, name in names.items() if name.split(".")[0] in INTERCONNECT}

frozen_layout, frozen_top = read(frozen_path)
eco_layout, eco_top = read(eco_path)
if frozen_top.name != eco_top.name:
    fail(f"top cells differ: {frozen_top.name} and {eco_top.name}")
if abs(frozen_layout.dbu - eco_layout.dbu) > 1e-9:
    fail(f"database units differ: {frozen_layout.dbu} and {eco_layout.dbu}")

# ======================================================================
# Base layers
# ======================================================================

layers = set()
for layout in (frozen_layout, eco_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in interconnect:
            layers.add((info.layer, info.datatype))
if not layers:
    fail("no base layer in either layout")

# Shapes of each layer over the whole hierarchy, compared in tiles on a
# fixed number of threads
def difference(layer, datatype):
    counter = Counter()
    processor = db.TilingProcessor()
    processor.dbu = frozen_layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = THREADS
    processor.input("frozen", frozen_layout, frozen_top.cell_index(),
                    frozen_layout.layer(db.LayerInfo(layer, datatype)))
    processor.input("eco", eco_layout, eco_top.cell_index(), eco_layout.layer(db.LayerInfo(layer, datatype)))
    processor.output("difference", counter)
    processor.queue("_output(difference, frozen ^ eco)")
    try:
        processor.execute(f"XOR {layer}/{datatype}")
    except Exception as error:
        fail(f"XOR of {layer}/{datatype} did not run: {error}")
    return counter.polygons


# Texts on base layers are compared as sets of string and place
def texts(layout, top, layer, datatype):
    index = layout.find_layer(db.LayerInfo(layer, datatype))
    found = set()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        found.add((text.string, text.x, text.y))
    return found


# ======================================================================
# Report
# ======================================================================

print(f"{'layer':<28} {'xor':>8} {'texts':>6}")
different = 0
for layer, datatype in sorted(layers):
    name = names.get((layer, datatype), "unnamed")
    polygons = difference(layer, datatype)
    text_change = len(texts(frozen_layout, frozen_top, layer, datatype) ^
                      texts(eco_layout, eco_top, layer, datatype))
    print(f"{name + ' ' + str(layer) + '/' + str(datatype):<28} {polygons:>8} {text_change:>6}")
    if polygons or text_change:
        different += 1

if different:
    fail(f"{different} of {len(layers)} base layers differ")
print(f"BASE XOR PASS: {len(layers)} base layers equal")

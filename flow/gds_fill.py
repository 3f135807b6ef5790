# ----------------------------------------------------------------------
# gds_fill.py  Activ, GatPoly, Metal2 and Metal3 fill in tiles
# ----------------------------------------------------------------------
#
# klayout -zz -r flow/gds_fill.py -rd in_file=GDS -rd out_file=GDS -rd top=NAME
#
# The kit's Activ and GatPoly fill works flat on the whole die and takes
# far too long at this size. This fill keeps out of every cell's outline
# by a margin wider than the kit's fill spacings (AFil.c to AFil.i, GFil.d
# to GFil.f), and fills the rest inside the seal ring on a fixed raster.
# The kit's metal fill runs afterwards and fills around the Metal2 and
# Metal3 tiles laid here.

import sys
import time

import pya

ACTIV_FILL   = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL    = (39, 0)
TRANS        = (26, 0)

MARGIN_UM = 2.0

start = time.time()
layout = pya.Layout()
layout.read(in_file)
dbu = layout.dbu
top_cell = layout.cell(top)


def um(value):
    return int(round(value / dbu))


def mm2(region):
    return region.area() * dbu * dbu / 1e6


# ======================================================================
# Area to fill
# ======================================================================

seal = pya.Region(top_cell.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
inside = seal.holes()
if inside.is_empty():
    print("[ERROR] no seal ring found, nothing to fill inside")
    sys.exit(1)

seal_shapes = pya.Region()
outlines = pya.Region()
for instance in top_cell.each_inst():
    child = layout.cell(instance.cell_index)
    if child.name.startswith("VIA_"):
        continue
    if child.name.startswith("sealring"):
        # The ring's corners reach inside its EdgeSeal outline (GFil.d).
        # Its boundary layers (datatype 4) cover the whole die and stay out.
        for layer in layout.layer_indexes():
            if layout.get_info(layer).datatype != 0:
                continue
            seal_shapes.insert(pya.Region(child.begin_shapes_rec(layer)).transformed(instance.cplx_trans))
        continue
    outlines.insert(instance.bbox())
seal_shapes.merge()
outlines.merge()
keep_out = (outlines + seal_shapes).sized(um(MARGIN_UM))
fill_area = inside - keep_out
print(f"[INFO] fill area {mm2(fill_area):.3f} mm2 of {mm2(inside):.3f} mm2 inside the seal ring")


# ======================================================================
# Fill tiles
# ======================================================================

# Each tile holds its shapes inside a footprint with half the spacing on
# every side, so tiles of any size may abut.


def fill_tile(name, footprint_x, footprint_y, shapes):
    cell = layout.create_cell(name)
    for layer, (x1, y1, x2, y2) in shapes:
        cell.shapes(layout.layer(*layer)).insert(pya.Box(um(x1), um(y1), um(x2), um(y2)))
    return cell, pya.Box(0, 0, um(footprint_x), um(footprint_y))


# The first pass keeps one raster over the die. With fit_later set, the
# later passes place their raster anew in each leftover polygon, so that
# bars reach into the strips between routes.


def fill_passes(region, tiles, fit_later=False):
    origin = pya.Point(0, 0)
    for cell, footprint in tiles:
        remaining = pya.Region()
        top_cell.fill_region(region, cell.cell_index(), footprint,
                             pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height()),
                             origin, remaining, pya.Vector(0, 0), None)
        if fit_later:
            origin = None
        region = remaining
    counts = {cell.cell_index(): 0 for cell, _ in tiles}
    for instance in top_cell.each_inst():
        if instance.cell_index in counts:
            counts[instance.cell_index] += instance.size()
    return ", ".join(f"{layout.cell(index).name} {count}" for index, count in counts.items())


# ======================================================================
# Activ and GatPoly
# ======================================================================

# GatPoly crosses each Activ square with a 0.2 um end cap on both sides
# (GFil.j asks for 0.18), as in the kit's Magic fill style. Both shapes
# share one tile, so that no bar can end on an Activ square.
activ_tiles = [
    fill_tile("fill_activ_gatpoly_6u0", 6.0, 6.0,
              [(ACTIV_FILL, (0.7, 0.5, 5.3, 5.5)), (GATPOLY_FILL, (0.5, 1.5, 5.5, 4.5))]),
    fill_tile("fill_activ_gatpoly_3u6", 3.6, 3.6,
              [(ACTIV_FILL, (0.8, 0.6, 2.8, 3.0)), (GATPOLY_FILL, (0.6, 1.1, 3.0, 2.5))]),
]
print(f"[INFO] Activ and GatPoly fill: {fill_passes(fill_area, activ_tiles)}")


# ======================================================================
# Metal2 and Metal3
# ======================================================================

# The kit's metal fill leaves the routed core under the 25% window density
# (MnFil.h), since its tiles seldom fit between the routes. Smaller tiles,
# with bars along each layer's routing direction, go there first. Cells
# that carry the layer themselves (SRAMs, pads) are kept out by their
# outline, and routes by the fill spacing with some margin (MnFil.c asks
# for 0.42 um).
METAL_SPACE_UM = 0.45
OUTLINE_SPACE_UM = 1.0
TILE_UM = 200.0
THREADS = int(globals().get("threads", 4))

for name, drawn, pin, filler, vertical in (("metal2", (10, 0), (10, 2), (10, 22), True),
                                           ("metal3", (30, 0), (30, 2), (30, 22), False)):
    blocked = pya.Region()
    for instance in top_cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name.startswith(("VIA_", "sealring", "fill_")):
            continue
        if not child.bbox_per_layer(layout.layer(*drawn)).empty():
            blocked.insert(instance.bbox())
    trans = pya.Region(top_cell.begin_shapes_rec(layout.layer(*TRANS)))
    metal_keep_out = (blocked.sized(um(OUTLINE_SPACE_UM))
                      + trans.sized(um(1.0 + METAL_SPACE_UM))
                      + seal_shapes.sized(um(MARGIN_UM)))

    # Sizing millions of route shapes flat takes minutes, so it runs in tiles
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = THREADS
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.tile_border(2 * METAL_SPACE_UM, 2 * METAL_SPACE_UM)
    tiles.input("drawn", top_cell.begin_shapes_rec(layout.layer(*drawn)))
    tiles.input("pin", top_cell.begin_shapes_rec(layout.layer(*pin)))
    tiles.input("inside", inside)
    tiles.input("keep_out", metal_keep_out)
    tiles.var("space", um(METAL_SPACE_UM))
    metal_area = pya.Region()
    tiles.output("metal_area", metal_area)
    tiles.queue("_output(metal_area, (inside & _tile) - (drawn + pin).sized(space) - keep_out)")
    tiles.execute(f"{name} fill area")
    metal_area.merge()

    # Tiles of 2.0 um squares, then bars of 1.0 x 2.4 um, then 1.0 um squares, spaced 0.6 um
    bar = (0.3, 0.3, 1.3, 2.7) if vertical else (0.3, 0.3, 2.7, 1.3)
    bar_x, bar_y = (1.6, 3.0) if vertical else (3.0, 1.6)
    metal_tiles = [
        fill_tile(f"fill_{name}_2u6", 2.6, 2.6, [(filler, (0.3, 0.3, 2.3, 2.3))]),
        fill_tile(f"fill_{name}_bar", bar_x, bar_y, [(filler, bar)]),
        fill_tile(f"fill_{name}_1u6", 1.6, 1.6, [(filler, (0.3, 0.3, 1.3, 1.3))]),
    ]
    print(f"[INFO] {name} fill area {mm2(metal_area):.3f} mm2: {fill_passes(metal_area, metal_tiles, fit_later=True)}")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"[INFO] wrote {out_file} in {time.time() - start:.0f} s")

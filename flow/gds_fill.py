# ----------------------------------------------------------------------
# gds_fill.py  Activ and GatPoly fill outside every cell outline
# ----------------------------------------------------------------------
#
# klayout -zz -r flow/gds_fill.py -rd in_file=GDS -rd out_file=GDS -rd top=NAME
#
# The kit's Activ and GatPoly fill works flat on the whole die and takes
# far too long at this size. This fill keeps out of every cell's outline
# by a margin wider than the kit's fill spacings (AFil.c to AFil.i, GFil.d
# to GFil.f), and fills the rest inside the seal ring on a fixed raster.

import sys

import pya

ACTIV_FILL   = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL    = (39, 0)

MARGIN_UM = 2.0

layout = pya.Layout()
layout.read(in_file)
dbu = layout.dbu
top_cell = layout.cell(top)


def um(value):
    return int(round(value / dbu))


# ======================================================================
# Area to fill
# ======================================================================

seal = pya.Region(top_cell.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
inside = seal.holes()
if inside.is_empty():
    print("[ERROR] no seal ring found, nothing to fill inside")
    sys.exit(1)

outlines = pya.Region()
for instance in top_cell.each_inst():
    child = layout.cell(instance.cell_index)
    if child.name.startswith("VIA_"):
        continue
    if child.name.startswith("sealring"):
        # The ring's corners reach inside its EdgeSeal outline (GFil.d)
        for layer in layout.layer_indexes():
            outlines.insert(pya.Region(child.begin_shapes_rec(layer)).transformed(instance.cplx_trans))
        continue
    outlines.insert(instance.bbox())
outlines.merge()
keep_out = outlines.sized(um(MARGIN_UM))
fill_area = inside - keep_out
print(f"[INFO] fill area {fill_area.area() * dbu * dbu / 1e6:.3f} mm2 of "
      f"{inside.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# ======================================================================
# Fill patterns
# ======================================================================

# Activ squares of 3.6 um with 1.0 um space, GatPoly bars of 5.0 x 1.4 um
# with 1.0 and 0.8 um space


def fill_cell(name, layer, width, height, step_x, step_y):
    cell = layout.create_cell(name)
    margin_x = (step_x - width) / 2
    margin_y = (step_y - height) / 2
    cell.shapes(layout.layer(*layer)).insert(
        pya.Box(um(margin_x), um(margin_y), um(margin_x + width), um(margin_y + height)))
    return cell, pya.Box(0, 0, um(step_x), um(step_y))


activ_cell, activ_step = fill_cell("fill_activ", ACTIV_FILL, 3.6, 3.6, 4.6, 4.6)
poly_cell, poly_step = fill_cell("fill_gatpoly", GATPOLY_FILL, 5.0, 1.4, 6.0, 2.2)

before = top_cell.child_instances()
top_cell.fill_region(fill_area, activ_cell.cell_index(), activ_step, pya.Point(0, 0))
activ_count = top_cell.child_instances() - before
top_cell.fill_region(fill_area, poly_cell.cell_index(), poly_step, pya.Point(0, 0))
poly_count = top_cell.child_instances() - before - activ_count
print(f"[INFO] Activ fill {activ_count}, GatPoly fill {poly_count}")

layout.write(out_file)

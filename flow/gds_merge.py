# ----------------------------------------------------------------------
# gds_merge.py  Stream the routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------
#
# klayout -zz -r flow/gds_merge.py -rd tech_file=LYT -rd map_file=MAP
#   -rd lef_files="..." -rd gds_files="..." -rd def_file=DEF
#   -rd seal_file=GDS -rd top=NAME -rd out_file=GDS

import re
import sys

import pya

# The SRAMs' bit-cell kit holds some cells that are empty by design
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# The platform's reader settings, with every LEF named by its absolute
# path, since the technology file would look for them beside the DEF
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# LEF views give way to the kit's layouts; the DEF's own vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Only the design's own tree goes out
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1

# Seal ring as a child of the design's top cell
seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_copy = merged.create_cell(seal_top.name)
seal_copy.copy_tree(seal_top)
merged_top.insert(pya.CellInstArray(seal_copy.cell_index(), pya.Trans()))

# No write dates, so that the stream repeats
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out_file, options)
print(f"[INFO] wrote {out_file}, {merged.cells()} cells, {errors} without layout")
sys.exit(1 if errors else 0)

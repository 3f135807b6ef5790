#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_png.py  Small picture of a placed or routed DEF
# ----------------------------------------------------------------------
"""Usage: layout_png.py DEF PNG [WIDTH]. Reads the DEF with the kit's LEF
views through KLayout and writes a PNG of the whole die."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef",
        f"{kit}/sg13g2_io/lef/sg13g2_io.lef", f"{platform}/lef/bondpad_70x70.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef",
        f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]
for path in lefs:
    if not os.path.isfile(path):
        sys.exit(f"layout_png: missing {path}")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
height = width
view.save_image(picture, width, height)
print(f"layout_png: wrote {picture}")

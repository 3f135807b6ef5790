# ----------------------------------------------------------------------
# kit_fill.py  The kit's fill with its own distance options
# ----------------------------------------------------------------------
#
# klayout -n sg13g2 -zz -r flow/kit_fill.py -rd output_file=GDS -rd work_dir=DIR \
#   -rd distance_m2=UM -rd distance_m3=UM INPUT.gds
#
# The kit's three fill macros run on the layout in the order of its own
# filler.py. Its metal fill asks for the distance between fill squares
# in a dialog and keeps 1.5 um on Metal2 and 2.0 um on Metal3 in a batch
# run. With those, the routed core stayed at 21.3 to 24.5% in four
# 800 um windows against the 25% of M2Fil.h and M3Fil.h (run D3), so the
# macro is run from a copy in the build folder with the distances given
# here. The dialog takes any distance down to 0.42 um (M2Fil.b, M3Fil.b).

import os
import pathlib
import re
import sys

import pya

macros = pathlib.Path(os.environ["PDK_ROOT"]) / os.environ["PDK"] / "libs.tech/klayout/tech/macros"
work = pathlib.Path(work_dir)
work.mkdir(parents=True, exist_ok=True)

# Metal fill distances
metal = (macros / "sg13g2_filler_Metal.lym").read_text()
for layer in ("m2", "m3"):
    distance = float(globals()[f"distance_{layer}"])
    if distance < 0.42:
        print(f"kit_fill: distance_{layer} {distance} um is under the kit's 0.42 um")
        sys.exit(1)
    pattern = rf"('distance_{layer}' => )[0-9.]+"
    if len(re.findall(pattern, metal)) != 1:
        print(f"kit_fill: the kit's metal fill has no single default for distance_{layer}")
        sys.exit(1)
    metal = re.sub(pattern, rf"\g<1>{distance}", metal)
    print(f"Metal fill distance_{layer} {distance} um")
metal_macro = work / "sg13g2_filler_Metal.lym"
metal_macro.write_text(metal)

for path in (macros / "sg13g2_filler_ActGatP.lym", metal_macro, macros / "sg13g2_filler_TopMetal.lym"):
    print(f"Start filling with {path}")
    pya.Macro(str(path)).run()

layout = pya.CellView.active().layout()
layout.write(output_file)
print(f"Wrote {output_file}")

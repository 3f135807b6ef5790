# ----------------------------------------------------------------------
# synth_keep.tcl  Keep every pad through synthesis
# ----------------------------------------------------------------------

# A pad whose core side nothing reads yet, such as scan_en before scan
# stitching, would otherwise be swept away with its port's only cell.
setattr -set keep 1 t:sg13g2_IOPad*

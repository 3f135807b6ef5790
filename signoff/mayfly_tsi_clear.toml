# ----------------------------------------------------------------------
# mayfly_tsi_clear.toml  Alarm-clear events on release 1.1's layout
# ----------------------------------------------------------------------

include = ["signoff/mayfly_tsi.limits.toml", "signoff/mayfly_tsi.common.toml"]
design  = "build/eco_clear/design.json"

# The chip as handed off keeps release 1.1's power goal
[[goal]]
figure = "power_mw"
max    = 36.4

# ----------------------------------------------------------------------
# Metal-only change on the frozen layout
# ----------------------------------------------------------------------

# Spare gates are rewired in place. Cells, their places and the base
# layers stay as in release 1.1, and so do the pins, ports, outline and
# clock tree.
[frozen]
start = "build/mayfly_tsi/eco.odb"
keep  = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------

[files]
synth = "build/eco_clear/synth.v"
odb   = "build/eco_clear/clear.odb"
gds   = "build/eco_clear/clear.gds"

# ----------------------------------------------------------------------
# mayfly_tsi.toml  MAYFLY-TSI sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/mayfly_tsi.limits.toml", "signoff/mayfly_tsi.common.toml"]
design  = "design.json"

# Layout stage, chosen with -D stage=NAME
[vars]
stage = "eco"
gds_name = "eco"

# Release 1.1 gates its rarely loaded registers: the workload at the
# typical corner must take at least 25% less than release 1.0's 48.6 mW
[[goal]]
figure = "power_mw"
max    = 36.4

# ----------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------

[files]
synth = "build/mayfly_tsi/synth.v"
odb   = "build/mayfly_tsi/$stage.odb"
gds   = "build/mayfly_tsi/$gds_name.gds"


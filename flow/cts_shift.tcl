# ----------------------------------------------------------------------
# cts_shift.tcl  Hold repair in scan shift after the clock tree
# ----------------------------------------------------------------------

# Scan shift clocks every domain from one pin at 25 MHz, with scan inputs
# timed against clk_scan. Behind the register trees, which start 0.6 ns
# late so that the SRAMs lead, a scan input reaches its first flop's SCD
# pin before the clock does. The functional repair after the tree never
# sees these paths, so they are repaired here, in a session of its own on
# the shift constraints, before routing; the post-route shift round of the
# ECO then only confirms them. The functional constraints are not read
# here, and the global-route stage reads them again.

source flow/setup.tcl
source flow/route_report.tcl
source flow/hold_cells.tcl
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/shift.sdc
load_stage 8_cts
set_propagated_clock [all_clocks]

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5
estimate_parasitics -placement
report_corners 8b_shift_before

# The margin is the functional hold margin plus the 0.05 ns by which the
# routed shift paths of run B08 read worse than their estimate here
set margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
repair_timing -hold -hold_margin $margin
detailed_placement
estimate_parasitics -placement

set added [mend_hold_endpoints $margin sg13g2_dlygate4sd1_1]
puts "Delay cells at remaining shift hold endpoints: $added"
if { $added > 0 } {
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners 8b_shift
report_stage 8b_shift
write_db $build_dir/8b_shift.odb

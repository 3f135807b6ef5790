# ----------------------------------------------------------------------
# extract.tcl  Parasitics of a routed stage at each corner
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/route_report.tcl
source flow/extract_corners.tcl
set ::clock_tree_built 1
load_stage $::env(EXTRACT_INPUT)
set_propagated_clock [all_clocks]

# Nothing is written back to the database, since extraction drops the
# router's patches from the wires in memory
extract_corners $::env(EXTRACT_INPUT)

report_clock_skew
report_corners $::env(EXTRACT_INPUT)_extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage $::env(EXTRACT_INPUT)_extracted

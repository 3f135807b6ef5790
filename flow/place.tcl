# ----------------------------------------------------------------------
# place.tcl  Electrical repair, setup repair and detailed placement
# ----------------------------------------------------------------------

source flow/setup.tcl
load_stage 6_spares

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5
estimate_parasitics -placement

# Slew, capacitance and fanout, then setup at the slow corner
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 7_place
write_db $build_dir/7_place.odb

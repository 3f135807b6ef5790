# ----------------------------------------------------------------------
# sram_slew.tcl  Slew margin at the SRAM inputs before routing
# ----------------------------------------------------------------------

# Every SRAM input keeps a fifth of its slew limit in hand for routing
# (run B08: A_ADDR[5] of u_dm_a1 rose to 0.625 ns against 0.595 ns once
# routed). Drivers are sized, and pins behind a long or shared net get a
# buffer beside the macro. A session of its own, since cells changed on
# placement parasitics leave them stale for the global-route stage.

source flow/setup.tcl
source flow/eco_sizing.tcl
set ::clock_tree_built 1
load_stage 8b_shift
set_propagated_clock [all_clocks]

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5

foreach action {buffer insert} {
  estimate_parasitics -placement
  sram_input_slew_margin 0.8 $action
  detailed_placement
}
estimate_parasitics -placement
sram_input_slew_margin 0.8 report
check_placement -verbose

report_stage 8c_sram_slew
write_db $build_dir/8c_sram_slew.odb

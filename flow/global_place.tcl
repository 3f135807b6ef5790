# ----------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# ----------------------------------------------------------------------

source flow/setup.tcl
load_stage 4_pdn

# Synthesis leaves one tie cell of each kind for the whole chip, and repair
# skips constant nets. Every tied pin, most of them the SRAMs' BIST and
# delay pins, gets a tie cell of its own, which the placer then moves.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$pin
}

# Cells cluster at a moderate density, so the bands keep room for the
# hold cells, spare groups and the clock tree that come later.
set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage 5_global_place
write_db $build_dir/5_global_place.odb

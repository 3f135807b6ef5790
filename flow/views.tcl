# ----------------------------------------------------------------------
# views.tcl  Hand-off views of one corner or one mode
# ----------------------------------------------------------------------

# One session for each corner, since a timing model written with several
# corners loaded takes the slow clock-to-output at the fast corner too.
# A session without parasitics writes only the constraints of its mode.
set corner   [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "typ"}]
set mode     [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set out_dir  $::env(VIEW_DIR)
file mkdir $out_dir

# Liberty of the corner
array set cell_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set pad_lib  {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
read_liberty $platform/lib/sg13g2_stdcell_$cell_lib($corner).lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_lib($corner).lib
}
read_liberty $io_dir/lib/sg13g2_io_$pad_lib($corner).lib

# ======================================================================
# Constraints of the mode
# ======================================================================

# The mode's file sources the shared clock, I/O and crossing files, and
# write_sdc gives them back as one file with every object resolved.
# Clocks are propagated, because the views describe the routed clock tree.
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

if { $corner eq "typ" } {
  write_sdc -no_timestamp $out_dir/mayfly_tsi_$mode.sdc
}
if { ![info exists ::env(VIEW_SPEF)] } {
  exit
}

# ======================================================================
# Timing model, abstract and netlist
# ======================================================================

read_spef $::env(VIEW_SPEF)

# The model must not carry the board's driver into every arc
set_input_transition 0.1 [all_inputs]

write_timing_model -library_name mayfly_tsi_$corner $out_dir/mayfly_tsi_$corner.lib

if { $corner eq "typ" } {
  write_abstract_lef $out_dir/mayfly_tsi.lef
  write_verilog $out_dir/mayfly_tsi.v
}

# cp follows a linked SPEF, where file copy would copy the link
exec cp $::env(VIEW_SPEF) $out_dir/mayfly_tsi_$corner.spef

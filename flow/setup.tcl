# ----------------------------------------------------------------------
# setup.tcl  Kit views, corners and stage loading
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set build_dir    $::env(FLOW_BUILD_DIR)

set_thread_count $::env(NUM_CORES)

# Repair at the slow corner, hold at both
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
read_liberty -corner slow $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Database of an earlier stage, with constraints and parasitics
proc load_stage {name} {
  global build_dir platform_dir
  read_db $build_dir/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Slack and area summary for the run table
proc report_stage {name} {
  global build_dir
  set report $build_dir/reports/$name.rpt
  file mkdir [file dirname $report]
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  report_design_area >> $report
  report_tns >> $report
  report_wns >> $report
}

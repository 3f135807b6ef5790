# ----------------------------------------------------------------------
# route_report.tcl  Slack at each corner for the back-end stages
# ----------------------------------------------------------------------

# Worst setup and hold endpoint of each path group at each corner
proc report_corners {name} {
  global build_dir
  set report $build_dir/reports/${name}_corners.rpt
  foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 3
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
      -digits 3 >> $report
  }
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Extracted parasitics for each corner, as sign-off takes them: the flow's
# rules with maximum RC at the slow corner and minimum RC at the fast one
proc extract_corners {name} {
  global build_dir platform_dir
  set high $::env(RC_SLOW_FACTOR)
  set low  $::env(RC_FAST_FACTOR)
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${name}_typ.spef
  adjust_rc -res_factor $high -cc_factor $high -gndc_factor $high
  write_spef $build_dir/${name}_slow.spef
  # Each adjustment extracts again from the rules, so factors do not compound
  adjust_rc -res_factor $low -cc_factor $low -gndc_factor $low
  write_spef $build_dir/${name}_fast.spef
  read_spef -corner slow $build_dir/${name}_slow.spef
  read_spef -corner fast $build_dir/${name}_fast.spef
}

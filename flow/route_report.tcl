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

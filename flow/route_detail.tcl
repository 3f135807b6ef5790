# ----------------------------------------------------------------------
# route_detail.tcl  Detailed route and antenna repair
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/route_report.tcl
set ::clock_tree_built 1
load_stage 9_grt
set_propagated_clock [all_clocks]

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The router keeps its markers and writes a report every five passes
set route_args [list \
  -output_drc $build_dir/reports/10_route_drc.rpt \
  -drc_report_iter_step 5 \
  -or_seed 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1]
detailed_route {*}$route_args

# Long routes can break the antenna rules again; each round reroutes
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/10_antennas.rpt

write_db $build_dir/10_route.odb

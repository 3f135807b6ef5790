# ----------------------------------------------------------------------
# hold_cells.tcl  Delay cells at the hold endpoints that repair leaves
# ----------------------------------------------------------------------

# repair_timing -hold can leave endpoints that it does not buffer (RSZ-0064),
# such as a scan input whose pad drives the first flop's SCD pin directly
# (run B08: rx_data[0] into u_frm_ctx.din_q[9], -0.040 ns at slow in scan
# shift). Each endpoint still under the margin gets a delay cell in front
# of its pin alone, if its setup slack in the constraints loaded leaves
# room for the cell. Returns the number of cells added.
proc mend_hold_endpoints {margin cell} {
  # Path ends go stale once the netlist changes, so the endpoints are
  # listed first and each one's slack is read again before its cell
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] } {
      lappend endpoints [get_full_name $pin]
    }
  }
  set added 0
  foreach name [lsort -unique $endpoints] {
    set pin   [get_pins $name]
    set slack [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { $slack eq "" || $slack >= $margin } {
      continue
    }
    if { $setup ne "" && $setup < 1.0 } {
      puts [format "Hold endpoint %s at %.3f ns: setup slack %.3f ns leaves no room" $name $slack $setup]
      continue
    }
    set net  [get_nets -of_objects $pin]
    set inst [insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin \
                -buffer_name hold_dly -net_name hold_dly_net]
    puts [format "Hold endpoint %s at %.3f ns: %s before it" $name $slack [get_full_name $inst]]
    incr added
  }
  return $added
}

# ----------------------------------------------------------------------
# scan_heads.tcl  Scan-in paths outside shift mode
# ----------------------------------------------------------------------

# Each chain head takes its scan data from an rx_data pin after stitching
set chain_heads [get_pins -quiet -hierarchical */SCD]

if {[llength $chain_heads] > 0} {
  # Outside shift, scan_en is 0 and no flop selects SCD, but the timer keeps
  # the SCD checks as a line-to-core crossing. The path is bounded by one
  # line period here and timed against the shift clock by shift.sdc.
  set_max_delay $line_period -ignore_clock_latency -from [get_ports {rx_data[*]}] -to $chain_heads
  # A crossing has no hold relation
  set_false_path -hold -from [get_ports {rx_data[*]}] -to $chain_heads
}

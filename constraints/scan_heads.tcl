# ----------------------------------------------------------------------
# scan_heads.tcl  Scan-in paths outside shift mode
# ----------------------------------------------------------------------

# After stitching, each chain head takes its scan data from an rx_data
# pad. The bound goes through the pads' outputs rather than from the
# ports, so rx_data stays a synchronous input of the line clock.
set scan_inputs [get_pins -quiet {u_pad_rx_data*/p2c}]
set chain_heads [get_pins -quiet -hierarchical */SCD]

if {[llength $scan_inputs] > 0 && [llength $chain_heads] > 0} {
  # Outside shift, scan_en is 0 and no flop selects SCD, but the timer keeps
  # the SCD checks as a line-to-core crossing. The path is bounded by one
  # line period here and timed against the shift clock by shift.sdc.
  set_max_delay $line_period -ignore_clock_latency -through $scan_inputs -to $chain_heads
  # A crossing has no hold relation
  set_false_path -hold -through $scan_inputs -to $chain_heads
}

# Chain 7 passes from the SPI output flop to the line tree and through two
# lockup latches to the SPI and core trees
set link_starts [get_cells -quiet {scan_lockup_* u_core.u_spi_if.spi_miso*}]

if {[llength $link_starts] > 0 && [llength $chain_heads] > 0} {
  # Outside shift these links carry nothing, but the timer sees a crossing
  # from one tree into the next flop's SCD. It is bounded by one core period.
  set_max_delay $core_period -ignore_clock_latency -from $link_starts -to $chain_heads
  # A crossing has no hold relation
  set_false_path -hold -from $link_starts -to $chain_heads
}

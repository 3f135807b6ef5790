# ----------------------------------------------------------------------
# io_async.tcl  Asynchronous reset input and status outputs
# ----------------------------------------------------------------------

# rst_n is asserted asynchronously and released through a synchronizer
# per domain. Its spread is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No clock launches rst_n, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# The status pins are read by software or drive a board LED, not a clock.
# Each group is bounded to one core period so that it changes together.
set_max_delay $core_period -ignore_clock_latency -to $status_outputs
# No clock captures the status pins, so they have no hold check
set_false_path -hold -to $status_outputs

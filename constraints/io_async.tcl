# ----------------------------------------------------------------------
# io_async.tcl  Asynchronous reset input and status outputs
# ----------------------------------------------------------------------

# rst_n is asserted asynchronously and released through a synchronizer
# per domain. Bound its spread to one core period and drop the hold check,
# because no clock launches it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The status pins are sampled by software or a board LED, not by a clock.
# Bound them to one core period so that each group changes together.
set_max_delay $core_period -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

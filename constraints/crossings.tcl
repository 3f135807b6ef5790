# ----------------------------------------------------------------------
# crossings.tcl  Bounds on the clock domain crossings
# ----------------------------------------------------------------------

# Every crossing is a two-flop synchronizer, a Gray-coded FIFO pointer or
# data held stable behind a synchronized qualifier. Bound each to one
# period of the faster clock, so that the qualifier never overtakes the
# data, and drop the hold check, which has no meaning between
# asynchronous clocks.

# Core and line
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]

# Core and SPI
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_spi]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_spi]  -to [get_clocks clk_core]

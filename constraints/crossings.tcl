# ----------------------------------------------------------------------
# crossings.tcl  Bounds on the clock domain crossings
# ----------------------------------------------------------------------

# Every crossing is a two-flop synchronizer, a Gray-coded FIFO pointer or
# data held stable behind a synchronized qualifier. Each direction is
# bounded to one period of the faster clock, so that the qualifier never
# overtakes the data, and has no hold check, which means nothing between
# asynchronous clocks.

# Core to line, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_line]
# Core to line, asynchronous, no hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_line]

# Line to core, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_line] -to [get_clocks clk_core]
# Line to core, asynchronous, no hold
set_false_path -hold -from [get_clocks clk_line] -to [get_clocks clk_core]

# Core to SPI, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# Core to SPI, asynchronous, no hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# SPI to core, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
# SPI to core, asynchronous, no hold
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# spi_cs_n also enters the core through a synchronizer. Its input delay
# counts into the arrival, so the bound is that delay plus one core period.
set_max_delay [expr {$spi_input_delay + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]

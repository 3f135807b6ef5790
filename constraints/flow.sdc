# ----------------------------------------------------------------------
# flow.sdc  Implementation constraints covering every mode
# ----------------------------------------------------------------------

source constraints/clocks_func.tcl

# Clock muxes pass each domain's own pad
set_case_analysis 0 [get_ports test_mode]

source constraints/io_board.tcl
source constraints/io_bus.tcl
source constraints/io_spi.tcl
source constraints/io_async.tcl
source constraints/crossings.tcl
source constraints/derate.tcl

# scan_en stays free here so that repair sees the scan enable tree and
# holds its paths, and it is timed against the core clock, which is
# tighter than the shift clock.
set_input_delay -clock clk_core -max 2.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.5 [get_ports scan_en]

# bist_start is free here too. The core synchronizes it like rst_n, so it
# gets the same bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports bist_start]
# No clock launches bist_start, so it has no hold check
set_false_path -hold -from [get_ports bist_start]

source constraints/scan_heads.tcl

# ----------------------------------------------------------------------
# mbist.sdc  Memory self-test at the core clock
# ----------------------------------------------------------------------

source constraints/clocks_func.tcl

# Clock muxes pass each domain's own pad
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]
# March test started from the pin
set_case_analysis 1 [get_ports bist_start]

source constraints/io_board.tcl
source constraints/io_bus.tcl
source constraints/io_spi.tcl
source constraints/io_async.tcl
source constraints/crossings.tcl
source constraints/scan_heads.tcl
source constraints/derate.tcl

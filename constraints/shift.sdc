# ----------------------------------------------------------------------
# shift.sdc  Scan shift at 25 MHz on the core clock pad
# ----------------------------------------------------------------------

source constraints/clocks_shift.tcl

# Every clock mux selects core_clk, and resets come from the pin
set_case_analysis 1 [get_ports test_mode]
# MBIST held idle while shifting
set_case_analysis 0 [get_ports bist_start]

source constraints/io_board.tcl
source constraints/io_scan.tcl
source constraints/io_async.tcl
source constraints/derate.tcl

# ----------------------------------------------------------------------
# clocks_shift.tcl  Scan shift clock on the core clock pad
# ----------------------------------------------------------------------

set core_period 8.5734
set scan_period 40.0

create_clock -name clk_scan -period $scan_period [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

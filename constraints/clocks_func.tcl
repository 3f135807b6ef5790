# ----------------------------------------------------------------------
# clocks_func.tcl  Functional clocks: core, line and SPI
# ----------------------------------------------------------------------

set core_period 8.5734
set line_period 51.44
set spi_period  100.0

create_clock -name clk_core -period $core_period [get_ports core_clk]
create_clock -name clk_line -period $line_period [get_ports line_clk]
create_clock -name clk_spi  -period $spi_period  [get_ports spi_sclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

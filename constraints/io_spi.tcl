# ----------------------------------------------------------------------
# io_spi.tcl  SPI mode 0 budgets at the SCLK pin
# ----------------------------------------------------------------------

set spi_inputs      [get_ports {spi_mosi spi_cs_n}]
set spi_input_delay 40.0

# Master launches on the falling edge
set_input_delay -clock clk_spi -clock_fall -max $spi_input_delay $spi_inputs
set_input_delay -clock clk_spi -clock_fall -min 0.0  $spi_inputs

# MISO launched on the falling edge, 5 ns setup at the master
set_output_delay -clock clk_spi -max 5.0 $host_outputs
set_output_delay -clock clk_spi -min 0.0 $host_outputs

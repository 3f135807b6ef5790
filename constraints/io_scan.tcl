# ----------------------------------------------------------------------
# io_scan.tcl  Tester budgets in scan shift
# ----------------------------------------------------------------------

# Every data pin is strobed by the tester against the shift clock
set scan_inputs [get_ports {rx_data[*] rx_parity rx_spe rx_c1j1v1 spi_mosi spi_cs_n scan_en}]
set scan_outputs [get_ports {tx_data[*] tx_parity tx_spe tx_c1j1v1 spi_miso}]

set_input_delay  -clock clk_scan -max 10.0 $scan_inputs
set_input_delay  -clock clk_scan -min 2.0  $scan_inputs
set_output_delay -clock clk_scan -max 10.0 $scan_outputs
set_output_delay -clock clk_scan -min 0.0  $scan_outputs

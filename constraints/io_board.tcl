# ----------------------------------------------------------------------
# io_board.tcl  Board drivers and loads at the pads
# ----------------------------------------------------------------------

set bus_outputs    [get_ports {tx_data[*] tx_parity tx_spe tx_c1j1v1}]
set host_outputs   [get_ports {spi_miso}]
set status_outputs [get_ports {irq_n alarm_los alarm_lop alarm_ais alarm_lof alarm_lomf bist_done bist_fail}]

# Every input, clocks too, driven by a moderate kit buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads in pF
set_load 10.0 $bus_outputs
set_load 5.0  $host_outputs
set_load 5.0  $status_outputs

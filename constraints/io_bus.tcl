# ----------------------------------------------------------------------
# io_bus.tcl  Telecom bus budgets at the line clock pin
# ----------------------------------------------------------------------

set bus_inputs [get_ports {rx_data[*] rx_parity rx_spe rx_c1j1v1}]

# Ingress, system-synchronous with the framer device
set_input_delay -clock clk_line -max 24.0 $bus_inputs
set_input_delay -clock clk_line -min 2.0  $bus_inputs

# Egress, valid 12 ns after line_clk
set_output_delay -clock clk_line -max 39.44 $bus_outputs
set_output_delay -clock clk_line -min 0.0   $bus_outputs

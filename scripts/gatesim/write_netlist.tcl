# ----------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed database
# ----------------------------------------------------------------------

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# A net named like an instance is legal in the database but not in
# Verilog, so such nets get a suffix in the written netlist only.
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Nets renamed for Verilog: $renamed"

# Bond pads, fillers and corners carry no logic
write_verilog -remove_cells {bondpad_70x70 sg13g2_Filler* sg13g2_Corner} $::env(NETLIST)

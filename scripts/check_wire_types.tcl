# ----------------------------------------------------------------------
# check_wire_types.tcl  Every wire through FIXED and back to ROUTED
# ----------------------------------------------------------------------

source scripts/wire_types.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Every signal net with a wire
set nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    lappend nets $net
  }
}

set start [clock milliseconds]
set held [wires_fix $nets]
set fixed [expr {([clock milliseconds] - $start) / 1000.0}]
puts "wire_types: [dict size $held] wires written as FIXED in $fixed s"

set start [clock milliseconds]
wires_release $held
set released [expr {([clock milliseconds] - $start) / 1000.0}]
puts "wire_types: [dict size $held] wires back to ROUTED in $released s"

write_def $::env(CHECK_DEF)

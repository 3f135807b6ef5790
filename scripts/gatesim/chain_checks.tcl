# ----------------------------------------------------------------------
# chain_checks.tcl  Scan chain description to testbench include
# ----------------------------------------------------------------------

lassign $argv description include

set file   [open $description]
set chains {}
set cells  {}
set chain  -1
while { [gets $file line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  set fields [split $line " "]
  switch [lindex $fields 0] {
    chain {
      set chain  [lindex $fields 1]
      set rising 0
      lappend chains $chain
      dict set lengths $chain 0
    }
    flop -
    latch {
      lassign $fields kind name root edge
      if { $edge eq "rise" } {
        incr rising
        dict set lengths $chain $rising
      }
      lappend cells [list $chain $rising $name]
    }
    default {
      error "unknown line in $description: $line"
    }
  }
}
close $file

if { [llength $chains] != 8 } {
  error "$description holds [llength $chains] chains, not 8"
}

# Shift length counts rising-edge flops only. A lockup latch or a
# falling-edge flop holds the same bit as the rising flop before it, or
# the scan input's bit, for half a period.
set out [open $include w]
puts $out "// Written by scripts/gatesim/chain_checks.tcl from $description"
set values {}
puts $out "function automatic int chain_length(input int chain);"
puts $out "  case (chain)"
foreach chain $chains {
  lappend values [dict get $lengths $chain]
  puts $out "    $chain: return [dict get $lengths $chain];"
}
puts $out "    default: return 0;"
puts $out "  endcase"
puts $out "endfunction"
puts $out ""
puts $out "localparam int CELLS = [llength $cells];"
puts $out ""
puts $out "task automatic check_cells(input int cycle);"
foreach cell $cells {
  lassign $cell chain position name
  puts $out "  check_cell($chain, $position, cycle, dut.\\$name .Q, \"$name\");"
}
puts $out "endtask"
close $out

puts "Chain lengths in rising flops: $values, cells [llength $cells]"

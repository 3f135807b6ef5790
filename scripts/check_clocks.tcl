# ----------------------------------------------------------------------
# check_clocks.tcl  Clock skew, insertion delay and SRAM clock offset
# ----------------------------------------------------------------------

set database   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/mayfly_tsi/final.odb"}]
set spef       [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set spread_max [expr {[info exists ::env(SPREAD_MAX)] ? $::env(SPREAD_MAX) : 0.30}]
set offset_min 0.50
set offset_max 0.90

source flow/setup.tcl
set ::clock_tree_built 1
read_db $database
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if { $spef ne "" } {
  read_spef -corner slow ${spef}_slow.spef
  read_spef -corner fast ${spef}_fast.spef
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock  -layer Metal5
  estimate_parasitics -placement
}

set failures 0

# Clock pins of a clock's rising-edge registers, the SRAMs apart
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set names {}
    foreach arriving [get_property $pin clocks] {
      lappend names [get_name $arriving]
    }
    if { [get_property $pin lib_pin_name] ne "A_CLK" && $names eq [list $clock] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Late arrivals are the slow corner's, early arrivals the fast corner's
proc arrivals {pins property} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin $property]
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

# ======================================================================
# Registers of each clock
# ======================================================================

# Every register lies within the spread limit of its clock's mean, at
# both corners, and its clock passes at least one buffer of a built tree.
puts [format "%-9s %-6s %6s %8s %8s %8s %8s" clock corner regs mean min max spread]
foreach clock {clk_core clk_line clk_spi} {
  set pins [register_pins $clock]
  if { [llength $pins] == 0 } {
    puts "FAIL  $clock reaches no register"
    incr failures
    continue
  }
  set buffered 0
  foreach pin $pins {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if { [string match sg13g2_buf* [get_property $driver ref_name]] } {
      incr buffered
    }
  }
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    lassign [arrivals $pins $property] mean low high
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts [format "%-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $pins] $mean $low $high $spread]
    if { $spread > $spread_max } {
      puts [format "FAIL  %s at %s: a register %.3f ns from the mean, at most %.3f" $clock $corner $spread $spread_max]
      incr failures
    }
  }
  if { $buffered < [llength $pins] } {
    puts "FAIL  $clock: [expr {[llength $pins] - $buffered}] registers with no tree buffer"
    incr failures
  }
}

# ======================================================================
# SRAM clock offset
# ======================================================================

set registers [register_pins clk_core]
set srams     [get_pins -hierarchical */A_CLK]
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
  set register_mean [lindex [arrivals $registers $property] 0]
  lassign [arrivals $srams $property] sram_mean sram_low sram_high
  puts [format "SRAM clock at %s: mean %.3f ns (%.3f to %.3f), %.3f ns ahead of the registers" \
    $corner $sram_mean $sram_low $sram_high [expr {$register_mean - $sram_mean}]]
  if { $corner eq "slow" } {
    foreach pin $srams {
      set offset [expr {$register_mean - [get_property $pin $property]}]
      if { $offset < $offset_min || $offset > $offset_max } {
        puts [format "FAIL  %s %.3f ns ahead, planned %.2f to %.2f" [get_full_name $pin] $offset $offset_min $offset_max]
        incr failures
      }
    }
  }
}

report_clock_skew

if { $failures } {
  puts "FAIL  $failures clock checks"
  exit 1
}
puts "ok    clock checks"

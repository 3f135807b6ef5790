# ----------------------------------------------------------------------
# check_clocks.tcl  Clock skew, insertion delay, slew and SRAM lead
# ----------------------------------------------------------------------

set database   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/mayfly_tsi/final.odb"}]
set spef       [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set spread_max [expr {[info exists ::env(SPREAD_MAX)] ? $::env(SPREAD_MAX) : 0.30}]
set lead_min   0.50
set lead_max   0.90
set slew_max   0.150

# The flow's two corners and the typical one, where the clock-pin slew
# limit applies
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set_thread_count $::env(NUM_CORES)

define_corners slow fast typ
foreach {corner cells sram io} {
  slow sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C
  fast sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C
  typ  sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C
} {
  read_liberty -corner $corner $platform_dir/lib/$cells.lib
  foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty -corner $corner $sram_dir/lib/$master$sram.lib
  }
  read_liberty -corner $corner $io_dir/lib/$io.lib
}

set ::clock_tree_built 1
read_db $database
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if { $spef ne "" } {
  read_spef -corner slow ${spef}_slow.spef
  read_spef -corner fast ${spef}_fast.spef
  read_spef -corner typ  ${spef}_typ.spef
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock  -layer Metal5
  estimate_parasitics -placement
}

set failures 0

# ======================================================================
# Clock pins and their arrivals
# ======================================================================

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

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $name } {
      return $pin
    }
  }
  return ""
}

proc driver_of {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

# A register is gated when a clock gate stands above its clock pin,
# through buffers, inverters and delay cells
proc is_gated {pin} {
  set driver [driver_of $pin]
  while { $driver ne "" } {
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { $master eq "sg13g2_slgcp_1" } {
      return 1
    }
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      return 0
    }
    set driver [driver_of [pin_of $cell A]]
  }
  return 0
}

# Rising arrival of a clock pin at one corner, from the timer's paths at
# that pin: late arrivals at slow and typical, early ones at fast
proc arrival_at {pin corner} {
  set min_max [expr {$corner eq "fast" ? "min" : "max"}]
  set found   {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $min_max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [lindex [$path tag] 1] ne $corner } {
        continue
      }
      set value [expr {[$path arrival] * 1e9}]
      if { $found eq "" || ($min_max eq "max" ? $value > $found : $value < $found) } {
        set found $value
      }
    }
    $paths finish
  }
  if { $found eq "" } {
    error "no $corner arrival at [get_full_name $pin]"
  }
  return $found
}

proc summary {values} {
  set values [lsort -real $values]
  return [list [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

# ======================================================================
# Registers of each clock
# ======================================================================

# Gated and ungated registers are reported apart at every corner. Each
# lies within the spread limit of its clock's mean, and its clock passes
# at least one buffer of a built tree.
puts [format "%-9s %-8s %-6s %6s %8s %8s %8s %8s %8s" clock group corner regs mean min max skew spread]
foreach clock {clk_core clk_line clk_spi} {
  set pins [register_pins $clock]
  if { [llength $pins] == 0 } {
    puts "FAIL  $clock reaches no register"
    incr failures
    continue
  }
  set gated   {}
  set ungated {}
  set buffered 0
  foreach pin $pins {
    if { [is_gated $pin] } {
      lappend gated $pin
    } else {
      lappend ungated $pin
    }
    set driver [get_cells -of_objects [driver_of $pin]]
    if { [string match sg13g2_buf* [get_property $driver ref_name]] } {
      incr buffered
    }
  }
  foreach corner {slow typ fast} {
    set arrival [dict create]
    foreach pin $pins {
      dict set arrival [get_full_name $pin] [arrival_at $pin $corner]
    }
    set clock_mean [lindex [summary [dict values $arrival]] 0]
    foreach group {all ungated gated} members [list $pins $ungated $gated] {
      if { [llength $members] == 0 } {
        continue
      }
      lassign [summary [lmap pin $members {dict get $arrival [get_full_name $pin]}]] mean low high
      set spread [expr {max($high - $clock_mean, $clock_mean - $low)}]
      puts [format "%-9s %-8s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $group $corner \
        [llength $members] $mean $low $high [expr {$high - $low}] $spread]
      if { $group ne "all" && $spread > $spread_max } {
        puts [format "FAIL  %s %s registers at %s: one %.3f ns from the clock's mean, at most %.3f" \
          $clock $group $corner $spread $spread_max]
        incr failures
      }
    }
  }
  if { $buffered < [llength $pins] } {
    puts "FAIL  $clock: [expr {[llength $pins] - $buffered}] registers with no tree buffer"
    incr failures
  }
}

# ======================================================================
# Clock-pin slew at typical
# ======================================================================

# Every register, latch, clock gate and macro clock pin
set clock_pins [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  lappend clock_pins [pin_of $cell CLK]
}
set worst      0.0
set worst_pin  ""
set over       0
foreach pin $clock_pins {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list typ] max 0 4]
      if { ![string is double -strict $text] } {
        error "no typical slew at [get_full_name $pin]: '$text'"
      }
      set slew [expr {max($slew, $text)}]
    }
  }
  if { $slew > $worst } {
    set worst     $slew
    set worst_pin [get_full_name $pin]
  }
  if { $slew > $slew_max } {
    if { $over < 20 } {
      puts [format "FAIL  %s at %.3f ns of slew at typical, at most %.3f" [get_full_name $pin] $slew $slew_max]
    }
    incr over
  }
}
puts [format "Clock-pin slew at typical: %d pins, worst %.3f ns at %s, %d over %.3f ns" \
  [llength $clock_pins] $worst $worst_pin $over $slew_max]
if { $over > 0 } {
  incr failures
}

# ======================================================================
# SRAM clock lead
# ======================================================================

# Each macro leads the mean of its own input and output registers: the
# flops that drive its inputs and those that take its read data, through
# buffers and delay cells. They are never gated.
proc port_registers {sram} {
  set clock_pins {}
  foreach pin [get_pins -of_objects $sram] {
    set name [get_property $pin lib_pin_name]
    if { ![string match A_* $name] || $name eq "A_CLK" || $name eq "A_DLY" || [string match A_BIST* $name] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      set driver [driver_of $pin]
      while { $driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [get_property [get_cells -of_objects $driver] ref_name]] } {
        set driver [driver_of [pin_of [get_cells -of_objects $driver] A]]
      }
      if { $driver ne "" && [pin_of [get_cells -of_objects $driver] CLK] ne "" } {
        lappend clock_pins [pin_of [get_cells -of_objects $driver] CLK]
      }
      continue
    }
    set nets [list [get_nets -of_objects $pin]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if { [regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]] } {
          lappend nets [get_nets -of_objects [pin_of $cell X]]
        } elseif { [get_property $load lib_pin_name] eq "D" } {
          lappend clock_pins [pin_of $cell CLK]
        }
      }
    }
  }
  set unique [dict create]
  foreach pin $clock_pins {
    dict set unique [get_full_name $pin] $pin
  }
  return [dict values $unique]
}

set srams [get_cells -of_objects [get_pins -hierarchical */A_CLK]]
if { [llength $srams] != 14 } {
  puts "FAIL  [llength $srams] SRAM macros found, 14 expected"
  incr failures
}
puts [format "%-28s %6s %6s %9s %9s" macro regs gated "lead slow" "lead fast"]
foreach sram $srams {
  set registers [port_registers $sram]
  if { [llength $registers] == 0 } {
    puts "FAIL  [get_full_name $sram]: no input or output register found"
    incr failures
    continue
  }
  set gated 0
  foreach pin $registers {
    if { [is_gated $pin] } {
      puts "FAIL  [get_full_name $sram]: port register [get_full_name $pin] is gated"
      incr gated
    }
  }
  if { $gated > 0 } {
    incr failures
  }
  set clock_pin [pin_of $sram A_CLK]
  set leads {}
  foreach corner {slow fast} {
    set mean [lindex [summary [lmap pin $registers {arrival_at $pin $corner}]] 0]
    lappend leads [expr {$mean - [arrival_at $clock_pin $corner]}]
  }
  lassign $leads lead_slow lead_fast
  puts [format "%-28s %6d %6d %9.3f %9.3f" [get_full_name $sram] [llength $registers] $gated $lead_slow $lead_fast]
  if { $lead_slow < $lead_min || $lead_slow > $lead_max } {
    puts [format "FAIL  %s %.3f ns ahead of its registers at slow, planned %.2f to %.2f" \
      [get_full_name $sram] $lead_slow $lead_min $lead_max]
    incr failures
  }
}

report_clock_skew

if { $failures } {
  puts "FAIL  $failures clock checks"
  exit 1
}
puts "ok    clock checks"

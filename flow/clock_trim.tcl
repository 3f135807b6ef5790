# ----------------------------------------------------------------------
# clock_trim.tcl  SRAM clock lead over its own registers
# ----------------------------------------------------------------------

# Routing moves each macro's clock against its registers by up to 0.15 ns
# either way (run B08), more than the clock-tree stage can foresee. On the
# extracted layout, the buffers and delay cells of a macro's own clock path
# are sized until its lead over the mean of its own input and output
# registers lies inside the trim window. Sizing adds no net, so the
# extracted parasitics stay valid.
set ::clock_trim_low    0.55
set ::clock_trim_high   0.85

# ======================================================================
# Clock paths and macro port registers
# ======================================================================

proc net_driver_pin {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# A pin of a cell by name, without a pattern, since names hold brackets
proc cell_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $name } {
      return $pin
    }
  }
  return ""
}

# Clock gate above a clock pin, through buffers, inverters and delay cells
proc clock_gate_above {pin} {
  set driver [net_driver_pin [get_nets -of_objects $pin]]
  while { $driver ne "" } {
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { $master eq "sg13g2_slgcp_1" } {
      return $cell
    }
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      break
    }
    set driver [net_driver_pin [get_nets -of_objects [cell_pin $cell A]]]
  }
  return ""
}

# Clock pins of the flops that drive a macro's inputs and of those that
# take its read data, through buffers and delay cells. Repair may put
# either between a macro and its registers, never logic.
proc sram_port_clock_pins {sram} {
  set clock_pins {}
  foreach pin [get_pins $sram/A_*] {
    set name [get_property $pin lib_pin_name]
    if { $name eq "A_CLK" || [string match A_BIST* $name] || $name eq "A_DLY" } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      set driver [net_driver_pin [get_nets -of_objects $pin]]
      while { $driver ne "" } {
        set cell [get_cells -of_objects $driver]
        if { ![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]] } {
          break
        }
        set driver [net_driver_pin [get_nets -of_objects [cell_pin $cell A]]]
      }
      if { $driver ne "" } {
        set clock [cell_pin [get_cells -of_objects $driver] CLK]
        if { $clock ne "" } {
          lappend clock_pins $clock
        }
      }
      continue
    }
    set nets [list [get_nets -of_objects $pin]]
    while { [llength $nets] > 0 } {
      set nets [lassign $nets net]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if { [regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]] } {
          lappend nets [get_nets -of_objects [cell_pin $cell X]]
        } elseif { [get_property $load lib_pin_name] eq "D" } {
          lappend clock_pins [cell_pin $cell CLK]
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

# Mean late arrival at a list of clock pins, which is the slow corner
proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Lead of a macro's clock over the mean of its own registers, at slow.
# The port registers are never gated, so a gate above one stops the flow.
proc sram_clock_lead {sram} {
  if { ![info exists ::sram_port_pins($sram)] } {
    set pins [sram_port_clock_pins $sram]
    if { [llength $pins] == 0 } {
      error "$sram: no input or output register found"
    }
    foreach pin $pins {
      set gate [clock_gate_above $pin]
      if { $gate ne "" } {
        error "$sram: port register [get_full_name $pin] is behind clock gate [get_full_name $gate]"
      }
    }
    set ::sram_port_pins($sram) $pins
  }
  set registers [mean_late_arrival $::sram_port_pins($sram)]
  return [expr {$registers - [get_property [get_pins $sram/A_CLK] arrival_max_rise]}]
}

# Cells of a macro's own clock path, from its clock pin up to its row buffer
proc sram_clock_cells {sram} {
  set cells {}
  set net [get_nets -of_objects [get_pins $sram/A_CLK]]
  while { 1 } {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if { $driver eq "" } {
      break
    }
    set cell [get_cells -of_objects $driver]
    if { ![string match clkbuf_sram_* [get_full_name $cell]] || [string match clkbuf_sram_row* [get_full_name $cell]] } {
      break
    }
    lappend cells $cell
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
  return $cells
}

# One size step slower or faster for a clock path cell, or nothing
proc clock_trim_step {master direction} {
  set steps {
    sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
  }
  set delays {
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  }
  # A delay cell's faster step is the smallest buffer, since two macros
  # in run V16 stayed under the 0.50 ns lead with delay cells ahead
  if { $master eq "sg13g2_dlygate4sd1_1" && $direction eq "faster" } {
    return sg13g2_buf_1
  }
  foreach chain [list $steps $delays] {
    set index [lsearch -exact $chain $master]
    if { $index < 0 } {
      continue
    }
    set next [expr {$direction eq "slower" ? $index + 1 : $index - 1}]
    if { $next >= 0 && $next < [llength $chain] } {
      return [lindex $chain $next]
    }
  }
  return ""
}

proc trim_sram_clocks {} {
  set block [ord::get_db_block]
  set resized 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set sram [$inst getName]
    for {set step 0} {$step < 6} {incr step} {
      set offset [sram_clock_lead $sram]
      if { $offset >= $::clock_trim_low && $offset <= $::clock_trim_high } {
        break
      }
      set direction [expr {$offset > $::clock_trim_high ? "slower" : "faster"}]
      set changed 0
      foreach cell [sram_clock_cells $sram] {
        set master [get_property $cell ref_name]
        set next   [clock_trim_step $master $direction]
        if { $next eq "" } {
          continue
        }
        replace_cell [get_full_name $cell] $next
        set trimmed [sram_clock_lead $sram]
        if { abs($trimmed - 0.70) < abs($offset - 0.70) } {
          puts [format "%-28s %.3f -> %.3f ns ahead: %s %s -> %s" $sram $offset $trimmed \
            [get_full_name $cell] $master $next]
          set changed 1
          incr resized
          break
        }
        replace_cell [get_full_name $cell] $master
      }
      if { !$changed } {
        puts [format "%-28s %.3f ns ahead: no size step brings it nearer 0.70 ns" $sram $offset]
        break
      }
    }
  }
  puts "SRAM clock path cells resized: $resized"
  return $resized
}

# A register hung on a branch net of the tree, beside the buffers of the
# next level, sees that net's far-end slew (run B09: u_tsi_ctl.flip_unit[255]
# at 0.204 ns at slow, 0.170 ns at typical against sign-off's 0.150 ns).
# Each register clock pin over the threshold at slow gets a buffer of its
# own beside it, which stands in for the leaf buffer that it lacks.
proc buffer_slow_clock_pins {threshold} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if { [get_property $pin lib_pin_name] ne "A_CLK" && $slew ne "" && $slew > $threshold } {
      lappend pins [list $pin $slew]
    }
  }
  set added 0
  foreach entry $pins {
    lassign $entry pin slew
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net    [get_nets -of_objects $pin]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
      -load_pins $pin -buffer_name clkbuf_pin -net_name clkbuf_pin_net]]
    $buffer setLocation {*}[$inst getLocation]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts [format "Clock pin %s at %.3f ns: %s beside it" [get_full_name $pin] $slew [$buffer getName]]
    incr added
  }
  puts "Register clock pins buffered: $added"
  return $added
}

# ======================================================================
# Gate tree against the register tree
# ======================================================================

# Clock pins of the core clock's registers, the macros apart, split into
# gated and ungated ones
proc core_register_split {} {
  set gated   {}
  set ungated {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set names [lmap arriving [get_property $pin clocks] {get_name $arriving}]
    if { [get_property $pin lib_pin_name] eq "A_CLK" || $names ne "clk_core" } {
      continue
    }
    if { [clock_gate_above $pin] ne "" } {
      lappend gated $pin
    } else {
      lappend ungated $pin
    }
  }
  return [list $gated $ungated]
}

# Groups of the gate tree that are sized together: each delay cell ahead
# of its root, the root, then each level of buffers from the top
proc gate_tree_groups {} {
  set delays {}
  set levels [dict create]
  foreach cell [get_cells clkbuf_gate_root*] {
    if { [string match *_delay* [get_full_name $cell]] } {
      lappend delays [list $cell]
    } else {
      set root [list $cell]
    }
  }
  foreach cell [get_cells clkbuf_gates_l*] {
    regexp {clkbuf_gates_l([0-9]+)_} [get_full_name $cell] -> level
    dict lappend levels $level $cell
  }
  set groups $delays
  lappend groups $root
  foreach level [lsort -integer -decreasing [dict keys $levels]] {
    lappend groups [dict get $levels $level]
  }
  return $groups
}

# One step faster or slower along delay cells and buffer sizes
proc gate_tree_step {master direction} {
  set chain {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  }
  set index [lsearch -exact $chain $master]
  if { $index < 0 } {
    return ""
  }
  set next [expr {$direction eq "faster" ? $index + 1 : $index - 1}]
  if { $next < 0 || $next >= [llength $chain] } {
    return ""
  }
  return [lindex $chain $next]
}

proc gate_tree_offset {gated ungated} {
  return [expr {[mean_late_arrival $gated] - [mean_late_arrival $ungated]}]
}

# The gates' tree is balanced at the clock-tree stage on estimated wires,
# and routing moved the gated registers 0.23 ns later than the ungated
# ones at slow (run G01). On the extracted layout each group of the gate tree is
# sized a step at a time, kept only where it brings the two means nearer,
# until they lie within 0.05 ns. Buffers whose gate clock pins then see
# more than the slew threshold at slow are upsized. Sizing adds no net.
proc trim_gate_tree {threshold} {
  lassign [core_register_split] gated ungated
  if { [llength $gated] == 0 } {
    puts "Gate tree: no gated register"
    return 0
  }
  set resized 0
  for {set step 0} {$step < 12} {incr step} {
    set offset [gate_tree_offset $gated $ungated]
    if { abs($offset) < 0.05 } {
      break
    }
    set direction [expr {$offset > 0 ? "faster" : "slower"}]
    set changed 0
    foreach group [gate_tree_groups] {
      set masters {}
      foreach cell $group {
        set master [get_property $cell ref_name]
        set next   [gate_tree_step $master $direction]
        lappend masters $master
        if { $next ne "" } {
          replace_cell [get_full_name $cell] $next
        }
      }
      set trimmed [gate_tree_offset $gated $ungated]
      if { abs($trimmed) < abs($offset) } {
        puts [format "Gate tree %.3f -> %.3f ns behind the ungated registers: %d cells from %s" \
          $offset $trimmed [llength $group] [lindex $masters 0]]
        incr resized [llength $group]
        set changed 1
        break
      }
      foreach cell $group master $masters {
        replace_cell [get_full_name $cell] $master
      }
    }
    if { !$changed } {
      puts [format "Gate tree %.3f ns behind the ungated registers: no size step brings it nearer" $offset]
      break
    }
  }
  puts [format "Gate tree %.3f ns behind the ungated registers at slow" [gate_tree_offset $gated $ungated]]

  set upsized 0
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == CLK"] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $threshold } {
      continue
    }
    set driver [get_cells -of_objects [net_driver_pin [get_nets -of_objects $pin]]]
    set master [get_property $driver ref_name]
    set next   [expr {$master eq "sg13g2_buf_16" ? "" : [gate_tree_step $master faster]}]
    if { $next ne "" && [string match clkbuf_gates_l* [get_full_name $driver]] } {
      replace_cell [get_full_name $driver] $next
      puts [format "Gate clock pin %s at %.3f ns: %s %s -> %s" [get_full_name $pin] $slew [get_full_name $driver] $master $next]
      incr upsized
    }
  }
  puts "Gate tree cells resized: $resized, upsized for slew: $upsized"
  return [expr {$resized + $upsized}]
}

# ----------------------------------------------------------------------
# clock_trim.tcl  SRAM clock offset trimmed by sizing
# ----------------------------------------------------------------------

# Routing moves each macro's clock against the registers by up to 0.15 ns
# either way (run B08), more than the clock-tree stage can foresee. On the
# extracted layout, the buffers and delay cells of a macro's own clock path
# are sized until its lead over the registers' mean lies inside the trim
# window. Sizing adds no net, so the extracted parasitics stay valid.
set ::clock_trim_low    0.55
set ::clock_trim_high   0.85

# Mean late arrival at the rising-edge registers of clk_core alone, at slow
proc register_clock_mean {} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set names {}
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
    if { [get_property $pin lib_pin_name] eq "A_CLK" || $names ne "clk_core" } {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set ::clock_trim_registers $count
  return [expr {$sum / $count}]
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
    set pin  [get_pins $sram/A_CLK]
    for {set step 0} {$step < 6} {incr step} {
      set offset [expr {[register_clock_mean] - [get_property $pin arrival_max_rise]}]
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
        set trimmed [expr {[register_clock_mean] - [get_property $pin arrival_max_rise]}]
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

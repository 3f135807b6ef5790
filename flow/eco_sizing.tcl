# ----------------------------------------------------------------------
# eco_sizing.tcl  Slew and capacitance repair by sizing on a routed layout
# ----------------------------------------------------------------------

# Larger drive of the same cell, up to four times the present one, or
# nothing
proc larger_master {master} {
  if { ![regexp {^(.*)_([0-9]+)$} $master -> base drive] } {
    return ""
  }
  set best ""
  set best_drive $drive
  foreach cell [get_lib_cells -quiet ${base}_*] {
    if { [regexp "^[string map {+ \\+} $base]_(\[0-9\]+)\$" [get_name $cell] -> size]
         && $size > $best_drive && $size <= 4 * $drive } {
      set best       [get_name $cell]
      set best_drive $size
    }
  }
  return $best
}

# Pins over their slew or capacitance limit at any corner, pads apart,
# whose board loads sign-off judges against their own tables
proc electrical_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]
         && ![string match u_pad_* $pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Each miss gets a larger driver, or, behind a macro output or a gate at
# its largest size, a buffer at the pin. Sizing adds no net, so the
# extracted parasitics stay valid; a buffer's nets are seen by the next
# round.
set ::buffered_macro_pins {}

proc repair_electrical_by_sizing {rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set violators [electrical_violators]
    puts "Sizing round $round: [llength $violators] pins over their limits"
    set done {}
    set changed 0
    foreach name $violators {
      set pin    [get_pins $name]
      set net    [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if { $driver eq "" || [lsearch -exact $done [get_full_name $driver]] >= 0 } {
        continue
      }
      lappend done [get_full_name $driver]
      set inst    [get_cells -of_objects $driver]
      set db_inst [sta::sta_to_db_inst $inst]

      # The macro's net keeps its extracted wire until it is routed
      # again, so a buffered output still reads over its limit here
      if { [[$db_inst getMaster] isBlock] } {
        if { [lsearch -exact $::buffered_macro_pins [get_full_name $driver]] >= 0 } {
          continue
        }
        lappend ::buffered_macro_pins [get_full_name $driver]
        set pin_name [get_property $driver lib_pin_name]
        foreach iterm [$db_inst getITerms] {
          if { [[$iterm getMTerm] getName] eq $pin_name } {
            set box [$iterm getBBox]
          }
        }
        set loads  [get_pins -of_objects $net -filter "direction == input"]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 \
          -net [get_full_name $net] -load_pins $loads -buffer_name macro_out -net_name macro_out_net]]
        set outline [$db_inst getBBox]
        set clear   [expr {round(24.0 * [$block getDbUnitsPerMicron])}]
        if { [$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] } {
          set y [expr {[$outline yMin] - $clear - [[$buffer getMaster] getHeight]}]
        } else {
          set y [expr {[$outline yMax] + $clear}]
        }
        $buffer setLocation [$box xMin] $y
        puts "  buffer [$buffer getName] at macro output $name"
        incr changed
        continue
      }

      set master [get_property $inst ref_name]
      set larger [larger_master $master]
      if { $larger ne "" } {
        replace_cell [get_full_name $inst] $larger
        puts "  [get_full_name $inst] $master -> $larger for $name"
        incr changed
        continue
      }

      # A gate with no larger size that drives a long route gets a strong
      # buffer beside it, once (run B09: an o21ai_1 reached 2.90 ns of slew
      # on a net that detailed routing made longer than its estimate). The
      # next round's extraction sees the new net as routed.
      if { [lsearch -exact $::buffered_macro_pins [get_full_name $driver]] >= 0 } {
        continue
      }
      lappend ::buffered_macro_pins [get_full_name $driver]
      set loads  [get_pins -of_objects $net -filter "direction == input"]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 \
        -net [get_full_name $net] -load_pins $loads -buffer_name gate_out -net_name gate_out_net]]
      $buffer setLocation {*}[$db_inst getLocation]
      puts "  buffer [$buffer getName] beside $master [get_full_name $inst] for $name"
      incr changed
    }
    if { $changed == 0 } {
      break
    }
    detailed_placement
  }
  puts "Sizing left [llength [electrical_violators]] pins over their limits, [llength $::buffered_macro_pins] outputs buffered"
}

# SRAM input pins whose slew at the slow corner is above a share of the
# macros' limit (0.5952 ns in their slow Liberty) get a larger driver, so
# that routing leaves a margin at every SRAM input. Where the driver has no
# larger size, such as a write-data register that synthesis shares between
# memories, and the action is "buffer", the macro's pins on that net get a
# buffer of their own beside the macro, sized to their number; the action
# "insert" buffers every such pin whose driver also drives other cells,
# for a slew that a long wire sets whatever its driver. Clock
# pins are the clock tree's. Every pin is read before any cell changes,
# since a new net has no parasitics until it is routed. Reports the worst
# SRAM input slew and returns the number of cells changed; the action
# "report" changes none.
set ::sram_input_slew_limit 0.5952

proc sram_input_slew_margin {share action} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set target  [expr {$share * $::sram_input_slew_limit}]
  set worst   0.0
  set worst_pin ""
  set over    {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin  [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if { $slew eq "" } {
        continue
      }
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if { $slew <= $target } {
        continue
      }
      set sta_net [get_nets -of_objects $pin]
      set driver  [get_pins -of_objects $sta_net -filter "direction == output"]
      if { $driver ne "" } {
        lappend over [list $inst $iterm $slew $sta_net [get_cells -of_objects $driver]]
      }
    }
  }
  puts [format "Worst SRAM input slew %.3f ns at %s, limit %.4f ns, aim %.3f ns; %d pins above the aim" \
    $worst $worst_pin $::sram_input_slew_limit $target [llength $over]]
  if { $action eq "report" } {
    return 0
  }

  # Buffers go in before any cell is resized, since insert_buffer stops
  # on parasitics that a resized cell has left stale (EST-0104)
  set done    {}
  set changed 0
  foreach pass {buffer size} {
    foreach entry $over {
      lassign $entry inst iterm slew sta_net cell
      set cell_name [get_full_name $cell]
      set pin_name  [$inst getName]/[[$iterm getMTerm] getName]
      set key       $cell_name/[$inst getName]
      if { [lsearch -exact $done $key] >= 0 || [lsearch -exact $done $cell_name] >= 0 } {
        continue
      }
      set loads {}
      foreach load [get_pins -of_objects $sta_net -filter "direction == input"] {
        if { [get_full_name [get_cells -of_objects $load]] eq [$inst getName] } {
          lappend loads $load
        }
      }
      set local  [expr {[llength $loads] == [llength [get_pins -of_objects $sta_net -filter "direction == input"]]}]
      set master [get_property $cell ref_name]
      set larger [larger_master $master]
      if { $action eq "insert" && !$local } {
        set larger ""
      }
      if { $pass eq "size" && $larger ne "" } {
        lappend done $cell_name
        replace_cell $cell_name $larger
        incr changed
        puts [format "  %s %s -> %s for %s at %.3f ns" $cell_name $master $larger $pin_name $slew]
      } elseif { $pass eq "buffer" && $larger eq "" && $action in {buffer insert} } {
        lappend done $key
        set size   [expr {[llength $loads] <= 2 ? 4 : ([llength $loads] <= 6 ? 8 : 16)}]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_$size -net [get_full_name $sta_net] \
          -load_pins $loads -buffer_name sram_in -net_name sram_in_net]]
        set box     [$iterm getBBox]
        set outline [$inst getBBox]
        set clear   [expr {round(24.0 * $dbu)}]
        if { [$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] } {
          set y [expr {[$outline yMin] - $clear - [[$buffer getMaster] getHeight]}]
        } else {
          set y [expr {[$outline yMax] + $clear}]
        }
        $buffer setLocation [$box xMin] $y
        $buffer setPlacementStatus PLACED
        incr changed
        puts [format "  %s before %d pins of %s at %.3f ns" [$buffer getName] [llength $loads] [$inst getName] $slew]
      } elseif { $pass eq "size" && $larger eq "" && $action eq "size" } {
        puts [format "  %s at %.3f ns: driver %s has no larger size" $pin_name $slew $cell_name]
      }
    }
  }
  puts "SRAM input drivers sized or buffered: $changed"
  return $changed
}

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

# Each miss gets a larger driver, or, behind a macro output, a buffer at
# the pin. Sizing adds no net, so the extracted parasitics stay valid.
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
      }
    }
    if { $changed == 0 } {
      break
    }
    detailed_placement
  }
  puts "Sizing left [llength [electrical_violators]] pins over their limits, [llength $::buffered_macro_pins] macro outputs buffered"
}

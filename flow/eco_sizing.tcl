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
proc repair_electrical_by_sizing {rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set violators [electrical_violators]
    puts "Sizing round $round: [llength $violators] pins over their limits"
    if { $violators eq {} } {
      return
    }
    set done {}
    foreach name $violators {
      set pin    [get_pins $name]
      set net    [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if { $driver eq "" } {
        continue
      }
      set inst   [get_cells -of_objects $driver]
      set iname  [get_full_name $inst]
      if { [lsearch -exact $done $iname] >= 0 } {
        continue
      }
      lappend done $iname
      set db_inst [$block findInst $iname]
      if { [[$db_inst getMaster] isBlock] } {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 \
          -net [get_full_name $net] -load_pins $loads -buffer_name macro_out -net_name macro_out_net]]]
        set box    [[$db_inst findITerm [get_property $driver lib_pin_name]] getBBox]
        set outline [$db_inst getBBox]
        set clear  [expr {round(24.0 * [$block getDbUnitsPerMicron])}]
        if { [$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax] } {
          set y [expr {[$outline yMin] - $clear - [[$buffer getMaster] getHeight]}]
        } else {
          set y [expr {[$outline yMax] + $clear}]
        }
        $buffer setLocation [$box xMin] $y
        puts "  buffer [$buffer getName] at macro output $name"
        continue
      }
      set master [get_property $inst ref_name]
      set larger [larger_master $master]
      if { $larger ne "" } {
        replace_cell $iname $larger
        puts "  $iname $master -> $larger for $name"
      }
    }
    detailed_placement
  }
  puts "Sizing left [llength [electrical_violators]] pins over their limits"
}

# ----------------------------------------------------------------------
# gate_trim.tcl  Gated register groups against the clock's mean
# ----------------------------------------------------------------------

# Gated registers under each buffer that feeds gates, and under each gate
proc gated_register_groups {gated} {
  set feeds  [dict create]
  set leaves [dict create]
  foreach pin $gated {
    set gate [clock_gate_above $pin]
    set feed [get_cells -of_objects [net_driver_pin [get_nets -of_objects [cell_pin $gate CLK]]]]
    dict lappend feeds  [get_full_name $feed] $pin
    dict lappend leaves [get_full_name $gate] $pin
  }
  return [list $feeds $leaves]
}

# Buffers between a gate's output and its registers
proc gate_leaf_buffers {gate} {
  set buffers {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [cell_pin [get_cells $gate] GCLK]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [regexp {^sg13g2_buf} [get_property $cell ref_name]] } {
      lappend buffers $cell
    }
  }
  return $buffers
}

# Farthest arrival of a group from the mean, and whether it is late
proc group_deviation {pins mean} {
  set worst 0.0
  set late  0
  foreach pin $pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if { abs($offset) > $worst } {
      set worst [expr {abs($offset)}]
      set late  [expr {$offset > 0}]
    }
  }
  return [list $worst $late]
}

# Worst slew at slow on the pins that the cells drive
proc driven_slew {cells} {
  set slew 0.0
  foreach cell $cells {
    set net [get_nets -of_objects [cell_pin $cell X]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return $slew
}

# The gate tree's groups keep the spread of their gates' clock pins and
# loads, which left gated registers 0.57 ns apart at slow on the routed
# layout of run G02 once the means agreed. Each feed buffer, and then
# each gate's leaf buffers together, is sized a step at a time towards the
# clock's mean, kept only where the group's farthest register comes
# nearer and its clock pins stay within the slew threshold at slow.
proc trim_gate_groups {limit threshold} {
  lassign [core_register_split] gated ungated
  if { [llength $gated] == 0 } {
    puts "Gated groups: no gated register"
    return 0
  }
  set registers [concat $gated $ungated]
  lassign [gated_register_groups $gated] feeds leaves
  set resized 0
  foreach kind {feed gate} groups [list $feeds $leaves] {
    dict for {name pins} $groups {
      set cells [expr {$kind eq "feed" ? [list [get_cells $name]] : [gate_leaf_buffers $name]}]
      if { [llength $cells] == 0 } {
        continue
      }
      for {set step 0} {$step < 4} {incr step} {
        set mean [mean_late_arrival $registers]
        lassign [group_deviation $pins $mean] worst late
        if { $worst <= $limit } {
          break
        }
        set direction [expr {$late ? "faster" : "slower"}]
        set masters {}
        set moved 0
        foreach cell $cells {
          set master [get_property $cell ref_name]
          lappend masters $master
          set next [gate_tree_step $master $direction]
          if { $next ne "" && [regexp {^sg13g2_buf} $next] } {
            replace_cell [get_full_name $cell] $next
            incr moved
          }
        }
        set kept 0
        if { $moved > 0 } {
          set trimmed [lindex [group_deviation $pins [mean_late_arrival $registers]] 0]
          if { $trimmed < $worst && [driven_slew $cells] <= $threshold } {
            puts [format "Gated %-4s %-52s %.3f -> %.3f ns from the mean, %d cells from %s" \
              $kind $name $worst $trimmed $moved [lindex $masters 0]]
            incr resized $moved
            set kept 1
          }
        }
        if { !$kept } {
          foreach cell $cells master $masters {
            replace_cell [get_full_name $cell] $master
          }
          break
        }
      }
    }
  }
  set mean [mean_late_arrival $registers]
  set values [lsort -real [lmap pin $gated {get_property $pin arrival_max_rise}]]
  puts [format "Gated registers %.3f to %.3f ns against a mean of %.3f ns at slow, %d cells resized" \
    [lindex $values 0] [lindex $values end] $mean $resized]
  return $resized
}

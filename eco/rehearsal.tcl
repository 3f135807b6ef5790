# ----------------------------------------------------------------------
# rehearsal.tcl  Spare-to-spare edit in eight groups over the core
# ----------------------------------------------------------------------

# Each chosen group gives one spare of every kind, and each taken cell
# drives an input of the group's other cell of that kind. The taken
# cells keep their inputs tied and the loads keep their outputs open, so
# no loop can form.

set kinds {nand nor inv aoi mux flop}

proc spare_unused {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      if { $net eq "NULL" || ![string match ${group}_tie*_lo [$net getName]] } {
        return 0
      }
    } elseif { [$iterm isOutputSignal] && $net ne "NULL" } {
      return 0
    }
  }
  return 1
}

proc box_distance {first second} {
  set dx [expr {max(0, [$first xMin] - [$second xMax], [$second xMin] - [$first xMax])}]
  set dy [expr {max(0, [$first yMin] - [$second yMax], [$second yMin] - [$first yMax])}]
  return [expr {hypot($dx, $dy)}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  eco_error "[$inst getName] has no output"
}

# ======================================================================
# Groups with every spare unused
# ======================================================================

set members {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_\d+_\d+)_([a-z]+)([01])$} [$inst getName] -> group kind index] && $kind in $kinds } {
    dict set members $group $kind$index $inst
  }
}

set candidates {}
foreach group [lsort [dict keys $members]] {
  set cells [dict get $members $group]
  if { [dict size $cells] != 2 * [llength $kinds] } {
    continue
  }
  set ready 1
  set x 0.0
  set y 0.0
  dict for {name inst} $cells {
    set ready [expr {$ready && [spare_unused $inst $group]}]
    lassign [eco_center $inst] cx cy
    set x [expr {$x + $cx / [dict size $cells]}]
    set y [expr {$y + $cy / [dict size $cells]}]
  }
  if { $ready } {
    dict set candidates $group [list $x $y]
  }
}
puts "Groups with every spare unused: [dict size $candidates] of [dict size $members]"
if { [dict size $candidates] < 8 } {
  eco_error "fewer than eight groups have every spare unused"
}

# ======================================================================
# Targets: core corners and the sides of the memory spine
# ======================================================================

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set spine {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *u_dm_* [$inst getName]] } {
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $spine eq {} } {
      set spine $edges
    } else {
      lassign $spine sx0 sy0 sx1 sy1
      set spine [list [expr {min($sx0, [$box xMin])}] [expr {min($sy0, [$box yMin])}] \
                      [expr {max($sx1, [$box xMax])}] [expr {max($sy1, [$box yMax])}]]
    }
  }
}
if { $spine eq {} } {
  eco_error "no data memory macro found"
}
lassign [lmap value $spine {expr {$value / double($dbu)}}] spine_x0 spine_y0 spine_x1 spine_y1
set spine_xc [expr {($spine_x0 + $spine_x1) / 2}]
set spine_yc [expr {($spine_y0 + $spine_y1) / 2}]
puts [format "Core %.2f %.2f to %.2f %.2f um, memory spine %.2f %.2f to %.2f %.2f um" \
  $core_x0 $core_y0 $core_x1 $core_y1 $spine_x0 $spine_y0 $spine_x1 $spine_y1]

set targets [list \
  "south-west core corner"       $core_x0  $core_y0 \
  "south-east core corner"       $core_x1  $core_y0 \
  "north-west core corner"       $core_x0  $core_y1 \
  "north-east core corner"       $core_x1  $core_y1 \
  "middle of the spine's west end"   $spine_x0 $spine_yc \
  "middle of the spine's east end"   $spine_x1 $spine_yc \
  "middle of the spine's south side" $spine_xc $spine_y0 \
  "middle of the spine's north side" $spine_xc $spine_y1]

# ======================================================================
# Group nearest each target
# ======================================================================

set chosen {}
foreach {target tx ty} $targets {
  set best {}
  set best_distance {}
  dict for {group centre} $candidates {
    if { $group in $chosen } {
      continue
    }
    lassign $centre gx gy
    set distance [expr {hypot($gx - $tx, $gy - $ty)}]
    if { $best_distance eq {} || $distance < $best_distance } {
      set best $group
      set best_distance $distance
    }
  }
  lappend chosen $best
  lassign [dict get $candidates $best] gx gy
  puts [format "Group %s at %8.2f %8.2f um: nearest unused group to the %s (%.2f %.2f um), %.1f um away" \
    $best $gx $gy $target $tx $ty $best_distance]
}

# ======================================================================
# Edit
# ======================================================================

# The base's Metal2 blockage over an untaken cell's output stays in the
# change beside the load's inputs, so each load takes the input farthest
# from its own output.
foreach group $chosen {
  foreach kind $kinds {
    set taken  [eco_take_spare ${group}_${kind}0]
    set load   [dict get $members $group ${kind}1]
    set driver [output_iterm $taken]
    set load_output [output_iterm $load]
    if { [$load_output getNet] ne "NULL" } {
      eco_error "[$load getName] drives [[$load_output getNet] getName] already"
    }

    set input {}
    set farthest -1.0
    foreach iterm [$load getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set distance [box_distance [$iterm getBBox] [$load_output getBBox]]
      if { $distance > $farthest } {
        set input $iterm
        set farthest $distance
      }
    }
    set tie [$input getNet]
    if { $tie eq "NULL" || ![string match ${group}_tie*_lo [$tie getName]] } {
      eco_error "[$load getName]/[[$input getMTerm] getName] is not on its tie net"
    }

    set driver_pin [[$driver getMTerm] getName]
    set input_pin  [[$input getMTerm] getName]
    set net [eco_new_net eco_rehearsal_${group}_$kind]
    eco_connect $taken $driver_pin $net
    eco_connect $load  $input_pin  $net
    puts [format "Net %-34s %s/%s to %s/%s, off %s" [$net getName] [$taken getName] $driver_pin \
      [$load getName] $input_pin [$tie getName]]
  }
}

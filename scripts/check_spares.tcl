# ----------------------------------------------------------------------
# check_spares.tcl  Spare placement, use, share and reach
# ----------------------------------------------------------------------

set database    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/mayfly_tsi/eco.odb"}]
set spare_share 2.0
set spare_reach 150.0
set kinds       {nand nor inv aoi mux flop}

if { ![file readable $database] } {
  puts "FAIL  spares: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin list of a net other than one instance's own, for the report
proc net_pins {net inst} {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins port:[$bterm getName]
  }
  return $pins
}

# ======================================================================
# Cell area and spares
# ======================================================================

# Cells as check_floorplan counts them: core cells other than spares,
# fill and decap
set cell_area 0.0
set cells {}
set spares {}
set groups {}
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} $name -> group kind] && $kind in $kinds } {
    dict lappend spares $kind [list $inst $group]
    dict set groups $group {}
    incr spare_count
  } elseif { ![string match spare_* $name] && ![string match *fill* [$master getName]] &&
             ![string match *decap* [$master getName]] } {
    set cell_area [expr {$cell_area + [area $inst]}]
    lappend cells [centre $inst] $name
  }
}
if { $spare_count == 0 || $cell_area == 0.0 } {
  puts "FAIL  spares: no spare cells or no logic found in $database"
  exit 1
}

# ======================================================================
# Placement of the group members
# ======================================================================

# Spares and their tie cells stay FIRM at the place and orientation that
# the spare stage recorded after legalization, because the blockages over
# the spare outputs were made from those places
set failures 0
set members_checked 0
set misplaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_\d+_\d+_} $name] } {
    continue
  }
  incr members_checked
  set problems {}
  if { [$inst getPlacementStatus] ne "FIRM" } {
    lappend problems [$inst getPlacementStatus]
  }
  set recorded {}
  foreach {property type} {spare_x Int spare_y Int spare_orient String} {
    set found [odb::db${type}Property_find $inst $property]
    if { $found eq "NULL" } {
      lappend problems "no $property"
    } else {
      dict set recorded $property [$found getValue]
    }
  }
  if { [dict size $recorded] == 3 } {
    lassign [$inst getLocation] x y
    if { $x != [dict get $recorded spare_x] || $y != [dict get $recorded spare_y] } {
      lappend problems [format "at (%.3f, %.3f), recorded (%.3f, %.3f)" [um $x] [um $y] \
        [um [dict get $recorded spare_x]] [um [dict get $recorded spare_y]]]
    }
    if { [$inst getOrient] ne [dict get $recorded spare_orient] } {
      lappend problems "[$inst getOrient], recorded [dict get $recorded spare_orient]"
    }
  }
  if { [llength $problems] } {
    lappend misplaced "$name [join $problems {, }]"
  }
}
foreach line [lrange $misplaced 0 9] {
  puts "misplaced  $line"
}
if { $members_checked == 0 } {
  puts "FAIL  spares placed: no group member found"
  incr failures
} elseif { [llength $misplaced] } {
  puts "FAIL  spares placed: [llength $misplaced] of $members_checked group members not FIRM at their recorded place and orientation"
  incr failures
} else {
  puts "ok    spares placed: $members_checked group members FIRM at their recorded place and orientation"
}

# ======================================================================
# Used and unused
# ======================================================================

# Unused: every input on a tie net of the spare's own group, driven by a
# tie-low cell, and the output open. Tie cells count with their spare.
set unused_area 0.0
set used {}
foreach kind $kinds {
  set unused($kind) {}
  if { ![dict exists $spares $kind] } {
    continue
  }
  foreach entry [dict get $spares $kind] {
    lassign $entry inst group
    set reasons {}
    set ties {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] } {
        if { $net ne "NULL" && [llength [net_pins $net $inst]] } {
          lappend reasons "$pin drives [$net getName] to {[net_pins $net $inst]}"
        }
        continue
      }
      if { $net eq "NULL" } {
        lappend reasons "$pin open"
        continue
      }
      set drivers {}
      set others 0
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          lappend drivers [$other getInst]
        } elseif { [$other getInst] ne $inst } {
          incr others
        }
      }
      set driver [lindex $drivers 0]
      if { ![regexp "^${group}_tie\\d+_lo\$" [$net getName]] || [llength $drivers] != 1 ||
           [[$driver getMaster] getName] ne "sg13g2_tielo" || [llength [$net getBTerms]] } {
        lappend reasons "$pin on [$net getName] with {[net_pins $net $inst]}"
        continue
      }
      if { $others } {
        puts "note  [$inst getName] $pin shares [$net getName] with {[net_pins $net $inst]}"
      }
      dict set ties $driver 1
    }
    if { [llength $reasons] } {
      lappend used "[$inst getName] ([[$inst getMaster] getName]): [join $reasons {; }]"
      continue
    }
    lappend unused($kind) [$inst getName]
    lappend unused_points($group,$kind) [centre $inst]
    set unused_area [expr {$unused_area + [area $inst]}]
    foreach tie [dict keys $ties] {
      set unused_area [expr {$unused_area + [area $tie]}]
    }
  }
}

foreach line $used {
  puts "used  $line"
}

# ======================================================================
# Reach to the cells that remain
# ======================================================================

# A group serves a cell only while it holds an unused cell of every kind.
# Since a change may take either cell of a kind, the distance to a kind is
# that to the farther of its unused cells in the group, and the distance
# to the group is the largest over the kinds, that is, to its farthest
# unused spare. Distances are Manhattan between cell centres.
set serving {}
foreach group [dict keys $groups] {
  set complete 1
  foreach kind $kinds {
    if { ![info exists unused_points($group,$kind)] } {
      set complete 0
    }
  }
  if { $complete } {
    lappend serving $group
  }
}

# The farthest of a set of points from (x, y) is
# max(s + a, d + b, c - d, e - s) with s = x + y and d = x - y, where a,
# b, c and e are the largest -px-py, py-px, px-py and px+py of the set.
# Each set is kept as these four values.
proc farthest_terms {points} {
  set terms {}
  foreach point $points {
    lassign $point x y
    set values [list [expr {-$x - $y}] [expr {$y - $x}] [expr {$x - $y}] [expr {$x + $y}]]
    if { $terms eq {} } {
      set terms $values
    } else {
      set terms [lmap old $terms new $values {expr {max($old, $new)}}]
    }
  }
  return $terms
}

# Cells in square bins. Within a bin a distance differs from that at the
# bin centre by at most the bin size, so a group more than twice the bin
# size beyond the nearest group at the centre is never the best for a
# cell of the bin, and is skipped there.
set bin [expr {40 * $dbu}]
set bins {}
foreach {point name} $cells {
  lassign $point x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {$x + $y}] [expr {$x - $y}] $name
}

# Worst cell, its distance and the group that serves it best
proc reach {sets} {
  global bins bin
  set worst -1
  set worst_cell {}
  set worst_group {}
  dict for {key members} $bins {
    lassign $key column row
    set s [expr {($column + $row + 1) * $bin}]
    set d [expr {($column - $row) * $bin}]
    set values {}
    foreach {group a b c e} $sets {
      lappend values [expr {max($s + $a, $d + $b, $c - $d, $e - $s)}]
    }
    set limit [expr {[tcl::mathfunc::min {*}$values] + 2 * $bin}]
    set candidates {}
    foreach {group a b c e} $sets value $values {
      if { $value <= $limit } {
        lappend candidates $group $a $b $c $e
      }
    }
    foreach {s d name} $members {
      set best {}
      foreach {group a b c e} $candidates {
        set value [expr {max($s + $a, $d + $b, $c - $d, $e - $s)}]
        if { $best eq {} || $value < $best } {
          set best $value
          set best_group $group
        }
      }
      if { $best > $worst } {
        set worst $best
        set worst_cell $name
        set worst_group $best_group
      }
    }
  }
  return [list $worst $worst_cell $worst_group]
}

if { ![llength $serving] } {
  puts "FAIL  spares reach: no group holds an unused cell of every kind"
  incr failures
} else {
  set all_sets {}
  foreach kind $kinds {
    set sets {}
    foreach group $serving {
      lappend sets $group {*}[farthest_terms $unused_points($group,$kind)]
      lappend all_points($group) {*}$unused_points($group,$kind)
    }
    set total [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
    lassign [reach $sets] worst worst_cell worst_group
    set message [format "spares %-4s %3d of %3d unused, farthest cell %.1f um from the farther unused %s of its best group (%s, %s), at most %.0f um" \
      $kind [llength $unused($kind)] $total [um $worst] $kind $worst_cell $worst_group $spare_reach]
    if { [um $worst] > $spare_reach } {
      puts "FAIL  $message"
      incr failures
    } else {
      puts "ok    $message"
    }
  }

  foreach group $serving {
    lappend all_sets $group {*}[farthest_terms $all_points($group)]
  }
  lassign [reach $all_sets] worst worst_cell worst_group
  set message [format "spares reach: %d of %d groups hold every kind, farthest cell %.1f um from the farthest unused spare of its best group (%s, %s), at most %.0f um" \
    [llength $serving] [dict size $groups] \
    [um $worst] $worst_cell $worst_group $spare_reach]
  if { [um $worst] > $spare_reach } {
    puts "FAIL  $message"
    incr failures
  } else {
    puts "ok    $message"
  }
}

# ======================================================================
# Share and verdict
# ======================================================================

set share [expr {100.0 * $unused_area / $cell_area}]
set message [format "spares: %d of %d unused, %.0f um2 with their tie cells, %.2f%% of cell area %.0f um2 (at least %.1f%%)" \
  [expr {$spare_count - [llength $used]}] $spare_count $unused_area $share $cell_area $spare_share]
if { $share < $spare_share } {
  puts "FAIL  $message"
  incr failures
} else {
  puts "ok    $message"
}

if { $failures } {
  puts "check_spares: FAIL, $failures checks failed, [llength $used] spares used, on $database"
  exit 1
}
puts "check_spares: ok, [llength $used] spares used, on $database"
exit 0

# ----------------------------------------------------------------------
# check_spares.tcl  Unused spare cells left on a routed database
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
set members {}
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^(spare_\d+_\d+)_} $name -> group] } {
    dict lappend members $group [centre $inst]
  }
  if { [regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} $name -> group kind] && $kind in $kinds } {
    dict lappend spares $kind [list $inst $group]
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
# Used and unused
# ======================================================================

# Unused: every input on a tie net of the spare's own group, driven by a
# tie-low cell, and the output open. Tie cells count with their spare.
set unused_area 0.0
set used {}
foreach kind $kinds {
  set unused($kind) {}
  set open_groups($kind) {}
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
    lappend unused($kind) [centre $inst]
    dict set open_groups($kind) $group 1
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
# Reach of each kind
# ======================================================================

# Group centres over all their members, spares and tie cells, as
# check_floorplan places them
dict for {group points} $members {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set group_centre $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Farthest cell from the nearest of the points, Manhattan between centres
proc farthest {cells points} {
  set worst 0
  set worst_name {}
  foreach {point name} $cells {
    lassign $point x y
    set nearest {}
    foreach spare $points {
      set distance [expr {abs($x - [lindex $spare 0]) + abs($y - [lindex $spare 1])}]
      if { $nearest eq {} || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}

# A kind's reach is judged, like check_floorplan's, to the centres of the
# groups that still hold an unused spare of the kind. The distance to the
# nearest unused spare itself is printed beside it.
set failures 0
foreach kind $kinds {
  set total [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]
  if { ![llength $unused($kind)] } {
    puts "FAIL  spares $kind: none unused of $total"
    incr failures
    continue
  }
  set centres {}
  foreach group [dict keys $open_groups($kind)] {
    lappend centres [dict get $group_centre $group]
  }
  lassign [farthest $cells $centres] worst worst_name
  lassign [farthest $cells $unused($kind)] spare_worst spare_worst_name
  set message [format "spares %-4s %3d of %3d unused in %2d groups, farthest cell %.1f um from a group (at most %.0f um, %s), %.1f um from a spare (%s)" \
    $kind [llength $unused($kind)] $total [llength $centres] [um $worst] $spare_reach $worst_name \
    [um $spare_worst] $spare_worst_name]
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

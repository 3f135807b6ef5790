# ----------------------------------------------------------------------
# eco_metal.tcl  Metal-only change on spare cells of a routed database
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/route_report.tcl
source flow/extract_corners.tcl
source flow/whole_nets.tcl
source scripts/wire_types.tcl
set ::clock_tree_built 1

read_db $::env(ECO_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output $::env(ECO_OUTPUT)
file mkdir $build_dir/reports

proc eco_error {message} {
  error "ECO: $message"
}

# ======================================================================
# Edit commands
# ======================================================================

proc eco_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    eco_error "no instance $name"
  }
  return $inst
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco_error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    eco_error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] != 1 } {
    eco_error "[$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc eco_master {inst} {
  return [[$inst getMaster] getName]
}

proc eco_require_master {inst pattern} {
  if { ![string match $pattern [eco_master $inst]] } {
    eco_error "[$inst getName] is [eco_master $inst], not $pattern"
  }
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if { [$block findNet $name] ne "NULL" } {
    eco_error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# A spare is unused while every input is on a tie net and its output is
# open. The change takes at most one cell of each kind from a group, so
# every group keeps a spare of each kind for the next change.
set ::eco_taken {}
proc eco_take_spare {name} {
  if { ![regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} $name -> group kind] } {
    eco_error "$name is not a spare cell"
  }
  set inst [eco_cell $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![string match ${group}_tie*_lo [$net getName]] } {
        eco_error "$name is in use: [[$iterm getMTerm] getName] is not on a tie net"
      }
    } elseif { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      eco_error "$name is in use: its output drives [[$iterm getNet] getName]"
    }
  }
  if { [dict exists $::eco_taken $group $kind] } {
    eco_error "$name: group $group gave a $kind already ([dict get $::eco_taken $group $kind])"
  }
  dict set ::eco_taken $group $kind $name
  lassign [eco_center $inst] x y
  puts [format "Spare %-22s %-16s group %s at %8.2f %8.2f um" $name [eco_master $inst] $group $x $y]
  return $inst
}

proc eco_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco_error "[$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# A replaced cell keeps its inputs, so that no other net changes, and
# loses its output alone
proc eco_release_output {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isInputSignal] } {
      lappend pins "[[$iterm getMTerm] getName] [$net getName]"
    }
  }
  set driver {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set driver [$iterm getNet]
      $iterm disconnect
    }
  }
  if { $driver eq {} } {
    eco_error "[$inst getName] drives nothing"
  }
  puts "Replaced [$inst getName] ([eco_master $inst]), inputs kept: [join $pins {, }], output [$driver getName] released"
  return $driver
}

# ======================================================================
# Start
# ======================================================================

proc instance_list {block} {
  set list {}
  foreach inst [$block getInsts] {
    lappend list [list [$inst getName] [eco_master $inst] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $list]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [instance_list $block]
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Nets on a pad or a port keep their frozen wires
proc pad_net {net} {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_SPACER CORE_ANTENNACELL BLOCK} } {
      return 1
    }
  }
  return 0
}

# The edited nets are routed on Metal2 to Metal4. A long Metal4 run that
# joins its driver only through Metal5 charges the gate at its end, and
# a Metal5 run cannot be mended by a jumper because TopMetal1 carries the
# grid.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -start_incremental

# ======================================================================
# Change
# ======================================================================

source $::env(ECO_CHANGE)

# ======================================================================
# Nets routed again
# ======================================================================

set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net] } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if { [pad_net $net] } {
    eco_error "[$net getName] reaches a pad or port and would be routed again"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again ([dict size $touched]): [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental

# Every net outside the edit is held while the edited nets are routed.
# The router's repair otherwise moves pieces of nearby nets, the core
# clock's pad net and clock-tree nets among them. With every other net
# FIXED it kept their wires but left shorts on the new pins that it did
# not report (run E06); special wiring is an obstacle whose shorts it
# reports. flow/eco_route_held.py routes the edited nets in a session of
# its own, in which every other net is special wiring, and their wiring
# comes back here code for code.
set held_prefix $build_dir/${output}_held
set listing [open ${held_prefix}_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $listing $name
}
close $listing
# Pins that had no net before the change, such as the taken spares'
# outputs: a net that crosses one is released (eco_route_held.py)
set connected_before {}
foreach name [array names pins_before] {
  foreach pin $pins_before($name) {
    dict set connected_before $pin 1
  }
}
set listing [open ${held_prefix}_pins.txt w]
set new_pins {}
foreach name [lsort [dict keys $touched]] {
  foreach iterm [[dict get $touched $name] getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if { ![dict exists $connected_before $pin] } {
      puts $listing "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      lappend new_pins $iterm
    }
  }
}
close $listing

# The base keeps a Metal2 blockage over the shapes of every spare's output
# (flow/route_global.tcl), so that no base net comes near it. The
# blockages over the new pins are lifted here, before the edited nets are
# routed; those over the spares left unused stay for a later change.
set lifted 0
set unblocked {}
foreach iterm $new_pins {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] ne "Metal2" } {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set pin_box [lindex $shape 1]
      if { [$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax] &&
           [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax] } {
        odb::dbObstruction_destroy $obstruction
        incr lifted
        incr found
        break
      }
    }
  }
  if { $found == 0 } {
    lappend unblocked [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
puts "Spare output blockages lifted: $lifted over [llength $new_pins] new pins; new pins without a blockage: [llength $unblocked] [lrange $unblocked 0 11]"

# A spare whose input the change connects keeps its own output unused
# and blocked, but the blockage leaves only small windows round its
# inputs, one of which now takes the new net and another its tie net:
# in run V16's rehearsal the router left a short between the two at the
# input of spare_06_04_nor1. Those outputs' blockages are lifted while
# the edited nets are routed, and made again afterwards for the next
# change (check_spare_access.py then finds whether an edited net took
# the window).
set new_pin_names {}
foreach iterm $new_pins {
  dict set new_pin_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set load_cells {}
foreach name [dict keys $touched] {
  foreach iterm [[dict get $touched $name] getITerms] {
    if { [$iterm isInputSignal] } {
      dict set load_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
set restored {}
foreach inst [dict values $load_cells] {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] ne "NULL" ||
         [dict exists $new_pin_names [$inst getName]/[[$iterm getMTerm] getName]] } {
      continue
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [[$box getTechLayer] getName] ne "Metal2" } {
        continue
      }
      foreach shape [$iterm getGeometries] {
        set pin_box [lindex $shape 1]
        if { [$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax] &&
             [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax] } {
          lappend restored [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbObstruction_destroy $obstruction
          break
        }
      }
    }
  }
}
puts "Spare output blockages lifted beside the loads' inputs: [llength $restored] on [dict size $load_cells] load cells"
set listing [open $build_dir/reports/${output}_unblocked.txt w]
foreach pin $unblocked {
  puts $listing $pin
}
close $listing
write_guides ${held_prefix}.guide
write_def ${held_prefix}.def
set ::env(ECO_HELD_DEF)    ${held_prefix}.def
set ::env(ECO_HELD_GUIDES) ${held_prefix}.guide
set ::env(ECO_HELD_NETS)   ${held_prefix}_nets.txt
set ::env(ECO_HELD_PINS)   ${held_prefix}_pins.txt
set ::env(ECO_HELD_RELEASED) $build_dir/reports/${output}_released.txt
set ::env(ECO_HELD_WIRES)  ${held_prefix}_wires.txt
set ::env(ECO_HELD_DRC)    $build_dir/reports/${output}_route_drc.rpt
file delete -force ${held_prefix}_wires.txt
if { [catch {exec openroad -no_init -exit -threads $::env(ROUTE_THREADS) -python flow/eco_route_held.py \
       >@ stdout 2>@ stderr} message] } {
  eco_error "routing of the edited nets failed: $message"
}

# The wiring of each edited net, as the routing session wrote it
proc held_wires {path} {
  set wires {}
  set name {}
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^net (\S+)$} $line -> net] } {
      set name $net
      dict set wires $name {}
    } elseif { $line eq "end" } {
      set name {}
    } elseif { $name ne {} } {
      dict lappend wires $name $line
    } else {
      close $stream
      eco_error "$path: line outside a net: $line"
    }
  }
  close $stream
  return $wires
}

proc held_object {kind value} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  switch $kind {
    layer { set object [$tech findLayer $value] }
    rule  { if { $value eq "-" } { return {} } ; set object [$block findNonDefaultRule $value] }
    via   { set object [$tech findVia $value] }
    bterm { set object [$block findBTerm $value] }
  }
  if { $object eq "NULL" } {
    eco_error "no $kind $value in this database"
  }
  return $object
}

# Text lines to encoder items
proc held_items {lines} {
  set items {}
  foreach line $lines {
    set fields [split $line " "]
    set args [lassign $fields kind]
    switch $kind {
      path         { lappend items [list path [held_object layer [lindex $args 0]] [held_object rule [lindex $args 1]]] }
      junction     { lappend items [list junction [lindex $args 0] [held_object rule [lindex $args 1]]] }
      junction_ext { lappend items [list junction_ext [lindex $args 0] [held_object rule [lindex $args 1]] [lindex $args 2]] }
      short        { lappend items [list short [held_object layer [lindex $args 0]] [lindex $args 1] [held_object rule [lindex $args 2]]] }
      virtual      { lappend items [list virtual [held_object layer [lindex $args 0]] [lindex $args 1] [held_object rule [lindex $args 2]]] }
      point -
      point_ext -
      rect         { lappend items [list $kind {*}$args] }
      tech_via     { lappend items [list tech_via [held_object via [lindex $args 0]]] }
      iterm        {
        lassign $args instance pin
        set iterm [[eco_cell $instance] findITerm $pin]
        if { $iterm eq "NULL" } {
          eco_error "$instance has no pin $pin"
        }
        lappend items [list iterm $iterm]
      }
      bterm        { lappend items [list bterm [held_object bterm [lindex $args 0]]] }
      default      { eco_error "wiring code $kind is not known: $line" }
    }
  }
  return $items
}

# Encoder items back to text lines, to compare with what was read
proc held_lines {items} {
  set lines {}
  foreach item $items {
    set args [lassign $item kind]
    switch $kind {
      path         { lassign $args layer rule ; lappend lines "path [$layer getName] [held_rule_name $rule]" }
      junction     { lassign $args junction rule ; lappend lines "junction $junction [held_rule_name $rule]" }
      junction_ext { lassign $args junction rule extension ; lappend lines "junction_ext $junction [held_rule_name $rule] $extension" }
      short        { lassign $args layer junction rule ; lappend lines "short [$layer getName] $junction [held_rule_name $rule]" }
      virtual      { lassign $args layer junction rule ; lappend lines "virtual [$layer getName] $junction [held_rule_name $rule]" }
      point -
      point_ext -
      rect         { lappend lines [join [list $kind {*}$args] " "] }
      tech_via     { lappend lines "tech_via [[lindex $args 0] getName]" }
      via          { lappend lines "via [[lindex $args 0] getName]" }
      iterm        { set iterm [lindex $args 0] ; lappend lines "iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]" }
      bterm        { lappend lines "bterm [[lindex $args 0] getName]" }
    }
  }
  return $lines
}

proc held_rule_name {rule} {
  if { $rule eq {} || $rule eq "NULL" } {
    return "-"
  }
  return [$rule getName]
}

# Nets released over a new pin come back with the edited ones
set released {}
set stream [open $build_dir/reports/${output}_released.txt]
while { [gets $stream name] >= 0 } {
  set net [$block findNet $name]
  if { $net eq "NULL" || [pad_net $net] || [dict exists $touched $name] } {
    eco_error "$name cannot be released"
  }
  dict set released $name $net
}
close $stream
puts "Nets released over new pins ([dict size $released]): [join [dict keys $released] {, }]"

set wires [held_wires ${held_prefix}_wires.txt]
if { [lsort [dict keys $wires]] ne [lsort [concat [dict keys $touched] [dict keys $released]]] } {
  eco_error "the routing session returned wiring for [dict size $wires] nets, not the [dict size $touched] edited and [dict size $released] released"
}
dict for {name lines} $wires {
  if { [dict exists $released $name] } {
    set net [dict get $released $name]
    odb::dbWire_destroy [$net getWire]
  } else {
    set net [dict get $touched $name]
  }
  if { [$net getWire] ne "NULL" } {
    eco_error "$name has wires before its routed wiring is read"
  }
  if { $lines eq {} } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      eco_error "$name has several pins and came back without wiring"
    }
    continue
  }
  set wire [odb::dbWire_create $net]
  wire_encode $wire [held_items $lines] ROUTED
  if { [held_lines [wire_paths $wire]] ne $lines } {
    eco_error "the wiring of $name differs from the routing session's after encoding"
  }
}
puts "Edited nets' wiring read back: [dict size $wires] nets"

# The blockages lifted beside the loads' inputs are made again
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
foreach box $restored {
  odb::dbObstruction_create $block $metal2 {*}$box
}
puts "Spare output blockages made again beside the loads' inputs: [llength $restored]"

# The antenna rule, checked again on this database
set violations [check_antennas -report_file $build_dir/reports/${output}_antennas.rpt]
if { $violations > 0 } {
  eco_error "$violations antenna violations on the merged wiring"
}

# ======================================================================
# Wires and cells after routing
# ======================================================================

# The wires' layers and lengths are read back from the DEF by
# flow/eco_wires.py, which the make rule runs next
set listing [open $build_dir/reports/${output}_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $listing $name
}
close $listing

set cells_after [instance_list $block]
if { $cells_after ne $cells_before } {
  eco_error "cells were added, removed, moved or resized"
}
puts "Cells unchanged: [llength $cells_after]"

write_db      $build_dir/$output.odb
write_def     $build_dir/$output.def
write_verilog $build_dir/$output.v
write_verilog -include_pwr_gnd $build_dir/${output}_pg.v

# ======================================================================
# Parasitics
# ======================================================================

extract_corners $output
require_whole_nets [concat [dict values $touched] [dict values $released]]
report_corners $output
report_check_types -max_slew -max_capacitance -max_fanout -violators

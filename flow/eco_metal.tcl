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

# Pad and port nets are held as FIXED while the edited nets are routed,
# since the router's repair otherwise moves pieces of nearby nets, the
# core clock's pad net among them. Holding every net left shorts at the
# spares' pins that the router did not report.
set pad_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $touched [$net getName]] && [pad_net $net] } {
    lappend pad_nets $net
  }
}
set held [wires_fix $pad_nets]
puts "Nets held fixed: [dict size $held]"

# The other nets keep their wires, and the edited ones follow their guides
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_thread_count $::env(ROUTE_THREADS)
set route_args [list -output_drc $build_dir/reports/${output}_route_drc.rpt -or_seed 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Antennas are mended by jumpers alone, since a diode would be a new cell.
# The jumper step reads the detailed routes, so it runs after the router.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -jumper_only -iterations 1
  detailed_route {*}$route_args
}
set violations [check_antennas -report_file $build_dir/reports/${output}_antennas.rpt]
if { $violations > 0 } {
  eco_error "$violations antenna violations after jumper repair"
}

# Held nets must come back exactly as they were
puts "Nets released to ROUTED: [wires_release $held]"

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
require_whole_nets [dict values $touched]
report_corners $output
report_check_types -max_slew -max_capacitance -max_fanout -violators

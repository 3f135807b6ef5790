# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chain stitching by placement
# ----------------------------------------------------------------------

source flow/setup.tcl
load_stage 7_place

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 8

# ======================================================================
# Net and clock tracing
# ======================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

# Source of a pin: the first net up from it that is not driven by a
# buffer, inverter or clock gate, so each clock mux output is a clock tree
# of its own. A clock gate is passed through its clock pin, since every
# gate is open in shift. An odd number of inverters marks a falling-edge
# flop.
proc pin_source {inst pin} {
  set net      [[$inst findITerm $pin] getNet]
  set inverted 0
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq {} } {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if { $cell eq "sg13g2_slgcp_1" } {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} $cell] } {
      break
    }
    if { [string match *inv* $cell] } {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] [expr {$inverted ? "fall" : "rise"}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# ======================================================================
# Scan flops and enables
# ======================================================================

set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set flops       {}
set rewired     0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lappend flops $inst

  # The enable may sit behind repair buffers, but must come from the pad
  if { [pin_source $inst SCE] ne [list [$scan_en_net getName] rise] } {
    [$inst findITerm SCE] connect $scan_en_net
    incr rewired
  }
}
puts "Scan flops: [llength $flops], enables rewired to [$scan_en_net getName]: $rewired"

# Gated flops join their gate's tree only if the gate is open in shift
set gates {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    lappend gates $inst
  }
}
set closed {}
foreach gate $gates {
  if { [pin_source $gate SCE] ne [list [$scan_en_net getName] rise] } {
    lappend closed [$gate getName]
  }
}
if { [llength $closed] > 0 } {
  error "clock gates with a test enable off [$scan_en_net getName]: [join $closed {, }]"
}
set gated 0
foreach inst $flops {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  while { $driver ne {} && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]] } {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if { $driver ne {} && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1" } {
    incr gated
  }
}
puts "Clock gates: [llength $gates], test enables on [$scan_en_net getName], gated scan flops: $gated"

# ======================================================================
# Shift units
# ======================================================================

# A synchronizer's first stage always shifts straight into its second
# stage, so no chain ends on it and its output feeds nothing else.
set paired [dict create]
set units  {}
foreach inst $flops {
  if { ![string match {*.meta$*} [$inst getName]] } {
    continue
  }
  set next {}
  set nets [list [[$inst findITerm Q] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set cell [[$load getMaster] getName]
      if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $cell] } {
        lappend nets [[$load findITerm X] getNet]
      } elseif { [[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* $cell] } {
        lappend next $load
      }
    }
  }
  if { [llength $next] != 1 } {
    error "synchronizer stage [$inst getName] feeds [llength $next] flops"
  }
  dict set paired [$inst getName] 1
  dict set paired [[lindex $next 0] getName] 1
  lappend units [list $inst [lindex $next 0]]
}
puts "Synchronizer pairs: [llength $units]"
foreach inst $flops {
  if { ![dict exists $paired [$inst getName]] } {
    lappend units [list $inst]
  }
}

# Unit record: flops, clock root, edge, x, y
set records  {}
set by_clock [dict create]
foreach unit $units {
  lassign [pin_source [lindex $unit 0] CLK] root edge
  lassign [center [lindex $unit end]] x y
  lappend records [list $unit $root $edge $x $y]
  dict lappend by_clock $root $y
}

# ======================================================================
# Chain assignment
# ======================================================================

# Chains lie in horizontal bands, chain 0 in the south like rx_data[0]
# and tx_data[0]. The clock trees other than the largest are kept whole,
# in the outermost band on the side of their median, so that few chains
# need a lockup latch.
set main_root {}
dict for {root ys} $by_clock {
  if { $main_root eq {} || [llength $ys] > [llength [dict get $by_clock $main_root]] } {
    set main_root $root
  }
}
set core     [$block getCoreArea]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set keyed    {}
foreach record $records {
  lassign $record unit root edge x y
  set key $y
  if { $root ne $main_root } {
    set ys     [lsort -integer [dict get $by_clock $root]]
    set median [lindex $ys [expr {[llength $ys] / 2}]]
    set key    [expr {$median > $core_mid ? $y + 1e9 : $y - 1e9}]
  }
  lappend keyed [list $key $record]
}

set total     [llength $flops]
set assigned  0
set chain     0
set members   [dict create]
foreach item [lsort -real -index 0 $keyed] {
  set record [lindex $item 1]
  while { $assigned >= round(($chain + 1) * $total / double($chains)) } {
    incr chain
  }
  dict lappend members $chain $record
  incr assigned [llength [lindex $record 0]]
}

# ======================================================================
# Order within each chain
# ======================================================================

# Nearest neighbour within slices of a band, one clock tree after another
# and slice after slice from west to east, starting at the scan input pad.
# The slices keep the chain moving east, so it ends near its output mux.
# Falling-edge flops lead the chain, so the rising flop after them has
# half a period of hold and needs no lockup latch.
set slice_units 64

proc nearest_path {records x y} {
  set path {}
  while { [llength $records] > 0 } {
    set best      0
    set best_cost {}
    set index     0
    foreach record $records {
      set cost [expr {abs([lindex $record 3] - $x) + abs([lindex $record 4] - $y)}]
      if { $best_cost eq {} || $cost < $best_cost } {
        set best      $index
        set best_cost $cost
      }
      incr index
    }
    set record [lindex $records $best]
    set records [lreplace $records $best $best]
    lappend path $record
    set x [lindex $record 3]
    set y [lindex $record 4]
  }
  return $path
}

set orders [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set pad [$block findInst u_pad_rx_data$chain]
  lassign [center $pad] x y

  set segments [dict create]
  foreach record [dict get $members $chain] {
    dict lappend segments [lrange $record 1 2] $record
  }
  set keyed {}
  dict for {domain list} $segments {
    set sum 0
    foreach record $list {
      incr sum [lindex $record 3]
    }
    set rank [expr {[lindex $domain 1] eq "fall" ? 0 : 1}]
    lappend keyed [list $rank [expr {$sum / [llength $list]}] $domain]
  }

  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set list   [lsort -integer -index 3 [dict get $segments [lindex $item 2]]]
    set slices [expr {int(ceil([llength $list] / double($slice_units)))}]
    for {set slice 0} {$slice < $slices} {incr slice} {
      set first [expr {round($slice * [llength $list] / double($slices))}]
      set last  [expr {round(($slice + 1) * [llength $list] / double($slices)) - 1}]
      set path  [nearest_path [lrange $list $first $last] $x $y]
      set order [concat $order $path]
      set x [lindex $path end 3]
      set y [lindex $path end 4]
    }
  }
  dict set orders $chain $order
}

# ======================================================================
# Stitching
# ======================================================================

set tie_master   [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set latches      0
set old_ends     {}
set description  {}

for {set chain 0} {$chain < $chains} {incr chain} {
  set net    [[[$block findInst u_pad_rx_data$chain] findITerm p2c] getNet]
  set last   {}
  set lines  {}
  set count  0
  set locked 0
  foreach record [dict get $orders $chain] {
    lassign $record unit root edge x y

    # Lockup latch where a rising flop hands over to another tree,
    # open while the launching clock is low
    if { $last ne {} && [lindex $last 1] ne $root && [lindex $last 2] eq "rise" } {
      set name  scan_lockup_${chain}_$locked
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
      set from  [lindex $last 0 end]
      lassign [center $from] lx ly
      $latch setLocation $lx $ly
      $latch setPlacementStatus PLACED
      $tie setLocation $lx $ly
      $tie setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [output_net $latch Q ${name}_q]
      lappend lines "latch [$latch getName] [lindex $last 1] low"
      incr locked
    }

    foreach inst $unit {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst Q scan_${chain}_$count]
      lappend lines "flop [string map {\\ {}} [$inst getName]] $root $edge"
      incr count
    }
    set last $record
  }

  # Chain end on A1 of the test-mode output mux, in place of its tie
  set mux [$block findInst "g_scan_mux\\\[$chain\\\].u_scan_mux"]
  set a1  [$mux findITerm A1]
  lappend old_ends [[$a1 getNet] getName]
  $a1 disconnect
  $a1 connect $net

  lappend description "chain $chain rx_data\[$chain\] tx_data\[$chain\] $count $locked"
  set description [concat $description $lines]
  incr latches $locked
  puts [format "Chain %d: %4d flops, %d lockup latches" $chain $count $locked]
}

# Tie cells left without loads. They go in order of net name, since a
# sort of the net handles follows their memory addresses, and the order
# of removal sets the ids that the cells of later stages take again.
foreach name [lsort -unique $old_ends] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] == 1 } {
    set tie [[lindex [$net getITerms] 0] getInst]
    puts "Removing [$tie getName] on [$net getName]"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Lockup latches: $latches"

# ======================================================================
# Legalisation and output
# ======================================================================

detailed_placement
check_placement -verbose
global_connect

set file [open $build_dir/scan_chains.txt w]
puts $file "# Scan chains of mayfly_tsi, written by flow/scan_stitch.tcl"
puts $file "# chain INDEX SCAN_IN SCAN_OUT FLOPS LATCHES, then from scan in to scan out:"
puts $file "# flop NAME CLOCK_ROOT EDGE or latch NAME CLOCK_ROOT low"
puts $file [join $description \n]
close $file

write_db $build_dir/7b_stitch.odb

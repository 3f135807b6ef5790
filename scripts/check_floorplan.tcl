# ----------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------

set database     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/mayfly_tsi/7_place.odb"}]
set pinout       [expr {[info exists ::env(CHECK_PINOUT)] ? $::env(CHECK_PINOUT) : "doc/pinout.rst"}]
set util_target  [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : 53.0}]
set util_window  [expr {[info exists ::env(UTIL_WINDOW)] ? $::env(UTIL_WINDOW) : 2.0}]
set halo_min     20.0
set channel_min  40.0
set spare_share  2.0
set spare_reach  150.0
set signal_top   Metal5
set grid_layers  {Metal1 Metal5 TopMetal1 TopMetal2}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "ok    $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ======================================================================
# Utilization
# ======================================================================

# Cells and macros over the core, as report_design_area counts them, with
# no spare, fill or decap cells
set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master isCore] } {
    if { [string match spare_* [$inst getName]] } {
      set spare_area [expr {$spare_area + $area}]
    } elseif { ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]] } {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f +- %.1f" \
  $utilization $cell_area $macro_area $core_area $util_target $util_window]
if { abs($utilization - $util_target) > $util_window } {
  fail $message
} else {
  pass $message
}

# ======================================================================
# Pad order and sides
# ======================================================================

# Pad table of the pinout, a simple table whose header starts with Side
# and Pos. Its columns are cut at the rule above the header.
set reader [open $pinout]
set lines [split [read $reader] "\n"]
close $reader
set sides {}
for {set index 0} {$index + 2 < [llength $lines]} {incr index} {
  set rule [lindex $lines $index]
  if { ![regexp {^=+( +=+)*$} $rule] || ![regexp {^Side\s+Pos\s} [lindex $lines $index+1]] ||
       [lindex $lines $index+2] ne $rule } {
    continue
  }
  set spans [regexp -all -inline -indices {=+} $rule]
  lset spans end 1 end
  set headers {}
  foreach span $spans {
    lappend headers [string trim [string range [lindex $lines $index+1] {*}$span]]
  }
  for {set row [expr {$index + 3}]} {$row < [llength $lines] && [lindex $lines $row] ne $rule} {incr row} {
    set entry {}
    foreach span $spans header $headers {
      dict set entry $header [string trim [string range [lindex $lines $row] {*}$span] " `"]
    }
    set side [string tolower [dict get $entry Side]]
    if { $side ni $sides } {
      lappend sides $side
      set expected($side) {}
    }
    if { [dict get $entry Pos] != [llength $expected($side)] + 1 } {
      fail "pinout row [expr {$row + 1}]: $side position [dict get $entry Pos] out of sequence"
    }
    lappend expected($side) $entry
  }
  break
}
if { [lsort $sides] ne {east north south west} } {
  fail "no pad table with the four sides found in $pinout"
  set sides {}
}

set supply_names {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set die [$block getDieArea]
foreach side $sides {
  set placed($side) {}
}
set pad_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_IOPad* [$master getName]] } {
    continue
  }
  if { [dict exists $supply_names [$master getName]] } {
    set name [dict get $supply_names [$master getName]]
  } else {
    set net [[$inst findITerm pad] getNet]
    set name [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$center_x - [$die xMin]}] \
    east  [expr {[$die xMax] - $center_x}] \
    south [expr {$center_y - [$die yMin]}] \
    north [expr {[$die yMax] - $center_y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [expr {$side in {west east} ? $center_y : $center_x}]

  # Bond pad that place_bondpad put in front of the pad
  set bond [$block findInst IO_BOND_[$inst getName]]
  if { $bond eq "NULL" } {
    set bond_centre {none none}
  } else {
    set bond_box [$bond getBBox]
    set bond_centre [list [format %.3f [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $dbu}]] \
                          [format %.3f [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $dbu}]]]
  }
  lappend placed($side) [list $along $name $box [$master getName] $bond_centre]
}

foreach side $sides {
  set order {}
  set previous {}
  set gaps_open 0
  set differences {}
  set position 0
  foreach pad [lsort -index 0 -integer $placed($side)] {
    lassign $pad along name box cell bond_centre
    lappend order $name
    set row [lindex $expected($side) $position]
    incr position
    if { $row ne {} } {
      if { $cell ne [dict get $row Cell] } {
        lappend differences "position $position $name is $cell, pinout [dict get $row Cell]"
      }
      set table_centre {}
      foreach column {{Bond X (um)} {Bond Y (um)}} {
        set value [dict get $row $column]
        if { [string is double -strict $value] } {
          set value [format %.3f $value]
        }
        lappend table_centre $value
      }
      if { $bond_centre ne $table_centre } {
        lappend differences "position $position $name has its bond pad at {$bond_centre}, pinout {$table_centre}"
      }
    }
    if { $previous ne {} } {
      set low  [expr {$side in {west east} ? [$previous yMax] : [$previous xMax]}]
      set high [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
      set filled 0
      foreach inst [$block getInsts] {
        if { ![string match sg13g2_Filler* [[$inst getMaster] getName]] } {
          continue
        }
        set filler [$inst getBBox]
        set filler_low  [expr {$side in {west east} ? [$filler yMin] : [$filler xMin]}]
        set filler_high [expr {$side in {west east} ? [$filler yMax] : [$filler xMax]}]
        set across [expr {$side in {west east} ? [$filler xMin] : [$filler yMin]}]
        set pad_across [expr {$side in {west east} ? [$box xMin] : [$box yMin]}]
        if { $across == $pad_across && $filler_low >= $low && $filler_high <= $high } {
          incr filled [expr {$filler_high - $filler_low}]
        }
      }
      if { $high <= $low || $filled != $high - $low } {
        incr gaps_open
      }
    }
    set previous $box
  }
  set table_order {}
  foreach row $expected($side) {
    lappend table_order [dict get $row Pad]
  }
  if { $order ne $table_order } {
    fail "$side pads placed as {$order}, pinout has {$table_order}"
  } else {
    pass "$side pads in pinout order ([llength $order])"
  }
  if { [llength $differences] } {
    fail "$side pads unlike the pinout: [join $differences {; }]"
  } else {
    pass "$side pads: cells and bond pad centres as in the pinout"
  }
  if { $gaps_open } {
    fail "$side side: $gaps_open pad pairs without a closed run of I/O fillers between them"
  } else {
    pass "$side side: I/O fillers between every pair of pads"
  }
}

# ======================================================================
# Macro rows and orientation
# ======================================================================

proc macro_inst {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "*${unit}?u_sram" [$inst getName]] } {
      return $inst
    }
  }
  return {}
}

# The SRAM pins lie on the master's bottom edge: R0 turns them south, MX
# north. Each row: units west to east, orientation, edge that it lines up.
set rows {
  south {u_frm_ctx u_cm0 u_cm1}          MX bottom
  lower {u_dm_b0 u_dm_b1 u_dm_b2 u_dm_b3} R0 bottom
  upper {u_dm_a0 u_dm_a1 u_dm_a2 u_dm_a3} MX bottom
  north {u_cm2 u_cm3 u_egr_ctx}          R0 top
}
set grid [$tech getManufacturingGrid]
set macros {}
foreach {row units orient align} $rows {
  set before $failures
  set previous {}
  set edges {}
  foreach unit $units {
    set inst [macro_inst $unit]
    if { $inst eq {} } {
      fail "macro $unit not found"
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if { [$inst getOrient] ne $orient } {
      fail "macro $unit in the $row row is [$inst getOrient], expected $orient"
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      fail "macro $unit is off the manufacturing grid"
    }
    if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      fail "macro $unit lies outside the core"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      fail "macro $unit is not fixed ([$inst getPlacementStatus])"
    }
    lappend edges [expr {$align eq "top" ? [$box yMax] : [$box yMin]}]
    if { $previous ne {} } {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if { $channel < $channel_min - 0.01 } {
        fail "channel $channel um between [$previous getName] and [$inst getName], expected $channel_min um"
      }
    }
    set previous $inst

    # Pin edge faces open core
    set pin_edge [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    set room [expr {$pin_edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    if { [um $room] < 100.0 } {
      fail "macro $unit faces its pins $pin_edge into [format %.1f [um $room]] um of core"
    }
  }
  if { [llength [lsort -unique $edges]] > 1 } {
    fail "$row row does not line up its $align edges"
  } elseif { $failures == $before } {
    pass "$row row: $units, $orient, pins facing the logic"
  }
}
set south_box [[macro_inst u_frm_ctx] getBBox]
set north_box [[macro_inst u_egr_ctx] getBBox]
if { [$south_box yMin] != [$core yMin] || [$south_box xMin] != [$core xMin] } {
  fail "u_frm_ctx is not at the south-west corner of the core"
}
if { [$north_box yMax] != [$core yMax] || abs([$north_box xMax] - [$core xMax]) > $grid } {
  fail "u_egr_ctx is not at the north-east corner of the core"
}

# ======================================================================
# Keep-outs
# ======================================================================

# Halo on every macro, no row inside a halo, a hard blockage over every
# channel between row neighbours
set halo_short 0
foreach inst $macros {
  set halo [$inst getHalo]
  if { $halo eq "NULL" || [um [$halo xMin]] < $halo_min || [um [$halo yMin]] < $halo_min ||
       [um [$halo xMax]] < $halo_min || [um [$halo yMax]] < $halo_min } {
    incr halo_short
  }
}
set margin [expr {round($halo_min * $dbu) - 1}]
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if { [$box xMax] > [$macro xMin] - $margin && [$box xMin] < [$macro xMax] + $margin &&
         [$box yMax] > [$macro yMin] - $margin && [$box yMin] < [$macro yMax] + $margin } {
      incr rows_in_halo
    }
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend blockages [$blockage getBBox]
  }
}
set open_channels 0
foreach {row units orient align} $rows {
  foreach west [lrange $units 0 end-1] east [lrange $units 1 end] {
    set west_box [[macro_inst $west] getBBox]
    set east_box [[macro_inst $east] getBBox]
    set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
    set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
    set covered 0
    foreach box $blockages {
      if { [$box xMin] <= [$west_box xMax] && [$box xMax] >= [$east_box xMin] &&
           [$box yMin] <= $y0 && [$box yMax] >= $y1 } {
        set covered 1
      }
    }
    if { !$covered } {
      incr open_channels
      puts "      no blockage between $west and $east"
    }
  }
}
if { $halo_short || $rows_in_halo || $open_channels } {
  fail "keep-outs: $halo_short macros with a halo under $halo_min um, $rows_in_halo rows inside a halo, $open_channels channels without a hard blockage"
} else {
  pass "keep-outs: $halo_min um halos, no rows inside them, hard blockages over all channels"
}

# ======================================================================
# Routing layers
# ======================================================================

set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set signal_high 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
      incr signal_high
    }
  }
}
foreach track [$block getTrackGrids] {
  set tracks([[$track getTechLayer] getName]) 1
}
set missing_tracks {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if { ![info exists tracks($layer)] } {
    lappend missing_tracks $layer
  }
}
set grid_used {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    fail "supply net $name missing"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        dict set grid_used [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set grid_used [lsort [dict keys $grid_used]]
set grid_wrong {}
foreach layer $grid_used {
  if { $layer ni $grid_layers } {
    lappend grid_wrong $layer
  }
}
foreach layer {Metal5 TopMetal1 TopMetal2} {
  if { $layer ni $grid_used } {
    lappend grid_wrong "no $layer"
  }
}
if { $signal_high || [llength $missing_tracks] || [llength $grid_wrong] } {
  fail "routing layers: $signal_high signal shapes above $signal_top, tracks missing on {$missing_tracks}, grid layers {$grid_used} against {$grid_layers}"
} else {
  pass "routing layers: signals on tracks up to $signal_top, grid on {$grid_used}"
}

# ======================================================================
# Scan
# ======================================================================

# Every functional flop is a scan flop whose enable comes from scan_en.
# Once any scan input is driven, there must be eight chains within ten
# flops of each other.
set enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set plain_flops 0
set loose_enables 0
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $name] } {
    lappend scan_flops $inst
    set enable [[$inst findITerm SCE] getNet]
    if { $enable eq "NULL" } {
      incr loose_enables
    }
  } elseif { [string match sg13g2_df* $name] } {
    incr plain_flops
  }
}
set stitched 0
foreach inst $scan_flops {
  if { [[$inst findITerm SCD] getNet] ne "NULL" } {
    incr stitched
  }
}
if { $plain_flops || $loose_enables || ![llength $scan_flops] } {
  fail "scan: [llength $scan_flops] scan flops, $plain_flops plain flops, $loose_enables scan enables unconnected"
} else {
  pass "scan: [llength $scan_flops] scan flops, enables on [$enable_net getName]"
}
if { $stitched == 0 } {
  puts "note  scan chains not stitched yet"
} elseif { $stitched < [llength $scan_flops] } {
  fail "scan: only $stitched of [llength $scan_flops] scan inputs are driven"
} else {
  # Each flop's successor is the scan flop whose SCD its Q drives
  set successor {}
  set heads {}
  foreach inst $scan_flops {
    set driver {}
    foreach iterm [[[$inst findITerm SCD] getNet] getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} } {
      lappend heads $inst
    } else {
      dict set successor $driver $inst
    }
  }
  set lengths {}
  foreach head $heads {
    set steps 1
    set walk $head
    while { [dict exists $successor $walk] && $steps <= [llength $scan_flops] } {
      set walk [dict get $successor $walk]
      incr steps
    }
    lappend lengths $steps
  }
  set lengths [lsort -integer $lengths]
  set spread [expr {[lindex $lengths end] - [lindex $lengths 0]}]
  if { [llength $heads] != 8 || $spread > 10 } {
    fail "scan: [llength $heads] chains of {$lengths} flops, expected 8 within 10 flops"
  } else {
    pass "scan: 8 chains of {$lengths} flops"
  }
}

# ======================================================================
# Spare cells
# ======================================================================

# Every spare counts as unused at placement. A group serves a cell only
# when it holds a cell of every kind, and the distance to it is that to
# its farthest spare, so that either cell of a kind can be taken by a
# change. Distances are Manhattan between cell centres.
set spare_kinds {nand nor inv aoi mux flop}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} [$inst getName] -> group kind] && $kind in $spare_kinds } {
    set box [$inst getBBox]
    lappend spare_points($group) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set spare_kinds_in $group $kind 1
  }
}

# The farthest of a group's spares from (x, y) is
# max(s + a, d + b, c - d, e - s) with s = x + y and d = x - y, where a,
# b, c and e are the largest -px-py, py-px, px-py and px+py of the group
set groups {}
if { [info exists spare_kinds_in] } {
  dict for {group present} $spare_kinds_in {
    if { [dict size $present] != [llength $spare_kinds] } {
      continue
    }
    set terms {}
    foreach point $spare_points($group) {
      lassign $point x y
      set values [list [expr {-$x - $y}] [expr {$y - $x}] [expr {$x - $y}] [expr {$x + $y}]]
      if { $terms eq {} } {
        set terms $values
      } else {
        set terms [lmap old $terms new $values {expr {max($old, $new)}}]
      }
    }
    lappend groups $group {*}$terms
  }
}

# Cells in 40 um bins. A distance within a bin differs from that at the
# bin centre by at most the bin size, so only the groups within twice the
# bin size of the nearest one at the centre are tried for its cells.
set bin [expr {40 * $dbu}]
set bins {}
foreach inst $cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {$x + $y}] [expr {$x - $y}] [$inst getName]
}
set worst 0
set worst_inst {}
set worst_group {}
if { [llength $groups] } {
  dict for {key members} $bins {
    lassign $key column row
    set s [expr {($column + $row + 1) * $bin}]
    set d [expr {($column - $row) * $bin}]
    set values {}
    foreach {group a b c e} $groups {
      lappend values [expr {max($s + $a, $d + $b, $c - $d, $e - $s)}]
    }
    set limit [expr {[tcl::mathfunc::min {*}$values] + 2 * $bin}]
    set candidates {}
    foreach {group a b c e} $groups value $values {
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
        set worst_inst $name
        set worst_group $best_group
      }
    }
  }
}

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
set message [format "spares: %d groups of every kind, %.0f um2, %.2f%% of cell area (at least %.1f%%), farthest cell %.1f um from the farthest spare of its best group (at most %.0f um, %s, %s)" \
  [expr {[llength $groups] / 5}] $spare_area $share $spare_share [um $worst] $spare_reach $worst_inst $worst_group]
if { ![llength $groups] || $share < $spare_share || [um $worst] > $spare_reach } {
  fail $message
} else {
  pass $message
}

# ======================================================================
# Verdict
# ======================================================================

if { $failures } {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"
exit 0

# ----------------------------------------------------------------------
# spares.tcl  Spare-cell groups on a 140 um grid
# ----------------------------------------------------------------------

source flow/setup.tcl
load_stage 5_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Two of each gate and two resettable flops, for metal-only ECOs
set spare_cells {
  nand   sg13g2_nand2_1   {A B}
  nor    sg13g2_nor2_1    {A B}
  inv    sg13g2_inv_1     {A}
  aoi    sg13g2_a21oi_1   {A1 A2 B1}
  mux    sg13g2_mux2_1    {A0 A1 S}
  flop   sg13g2_dfrbpq_1  {D CLK RESET_B}
}
set tie_master [$db findMaster sg13g2_tielo]

# Nearest point on a row to (x, y), inside the square, or nothing when
# the square holds no row
proc nearest_row_point {x y x0 y0 x1 y1} {
  set best {}
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rx0 [expr {max([$box xMin], $x0)}]
    set rx1 [expr {min([$box xMax], $x1)}]
    if { [$box yMin] < $y0 || [$box yMax] > $y1 || $rx1 - $rx0 < 10000 } {
      continue
    }
    set px [expr {min(max($x, $rx0 + 5000), $rx1 - 5000)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if { $best_distance eq {} || $distance < $best_distance } {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# ======================================================================
# Groups
# ======================================================================

# The squares tile the core exactly, none wider than the grid pitch
set core    [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / ($::env(SPARE_PITCH) * $dbu)))}]
set rows    [expr {int(ceil([$core dy] / ($::env(SPARE_PITCH) * $dbu)))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set groups  0
set area    0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + round($column * $pitch_x)}]
    set y0 [expr {[$core yMin] + round($row * $pitch_y)}]
    set x1 [expr {[$core xMin] + round(($column + 1) * $pitch_x)}]
    set y1 [expr {[$core yMin] + round(($row + 1) * $pitch_y)}]
    set point [nearest_row_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
    if { $point eq {} } {
      continue
    }
    lassign $point px py
    set prefix [format "spare_%02d_%02d" $column $row]

    # Inputs tied low, each spare cell by a tie cell of its own, so that
    # every tie net is a few micrometres long and joins one cell. A tie
    # net shared by eight pins across the group was extracted in two
    # parts in runs B04, B07 and B08.
    set members {}
    set ties    0
    foreach {kind cell pins} $spare_cells {
      foreach index {0 1} {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${kind}${index}]
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
        lappend members $inst
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$ties]
        $tie setLocation $px $py
        $tie setPlacementStatus PLACED
        lappend members $tie
        set net [odb::dbNet_create $block ${prefix}_tie${ties}_lo]
        [$tie findITerm L_LO] connect $net
        foreach pin $pins {
          [$inst findITerm $pin] connect $net
        }
        incr ties
      }
    }

    # Gates stay untouched by repair. Flops are left free, because a
    # dont_touch flop stops the clock tree builder.
    foreach inst $members {
      set master [$inst getMaster]
      if { ![string match *dfrbpq* [$master getName]] } {
        $inst setDoNotTouch 1
      }
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr groups
  }
}
global_connect

puts [format "Spare groups: %d, %.0f um2" $groups $area]

# Legalize the groups beside the placed logic
detailed_placement
check_placement

# Once legalized, every group member is FIRM, so that no later placement,
# buffering or mirroring step moves or flips it, and the blockages made
# over the spares' outputs before global routing stay over them. The
# legalized place and orientation go into the database as properties of
# each member, for the checks on the final layout.
set fixed 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  odb::dbIntProperty_create $inst spare_x $x
  odb::dbIntProperty_create $inst spare_y $y
  odb::dbStringProperty_create $inst spare_orient [$inst getOrient]
  incr fixed
}
puts "Spare group members FIRM at their legalized places: $fixed"

write_db $build_dir/6_spares.odb

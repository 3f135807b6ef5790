# ----------------------------------------------------------------------
# floorplan.tcl  Die, pad ring, macro rows and keep-outs
# ----------------------------------------------------------------------

source flow/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_lef $io_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef

read_verilog $build_dir/synth.v
link_design mayfly_tsi
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Synthesis buffers
# ======================================================================

# The pads and clock muxes are kept, because remove_buffers takes every
# single-input cell with a buffer function, and the input pads have one.
set_dont_touch [get_cells {u_pad_* *u_mux}]
if { $::env(REMOVE_ABC_BUFFERS) } {
  remove_buffers
}
unset_dont_touch [get_cells {u_pad_* *u_mux}]

# ======================================================================
# Die and core
# ======================================================================

# Bond pad and seal-ring offset, then the pad row, then the core margin
set core_size    $::env(CORE_SIZE)
set io_offset    [expr {70.0 + 70.0}]
set io_length    180.0
set core_margin  40.0
set core_lo      [expr {$io_offset + $io_length + $core_margin}]
set die_size     [expr {2 * $core_lo + $core_size}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_size $die_size] \
  -core_area [list $core_lo $core_lo [expr {$core_lo + $core_size}] [expr {$core_lo + $core_size}]]

# ======================================================================
# Pad ring
# ======================================================================

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1         -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Pinout order, south to north on west and east, west to east on north
# and south. place_pads takes the names as separate arguments.
foreach line [split [exec python3 scripts/gen_pad_ring.py flow] "\n"] {
  set pads([lindex $line 0]) [lrange $line 1 end]
}
place_pads -row IO_WEST  {*}$pads(west)
place_pads -row IO_EAST  {*}$pads(east)
place_pads -row IO_NORTH {*}$pads(north)
place_pads -row IO_SOUTH {*}$pads(south)

place_corners sg13g2_Corner

# Fillers close every gap, because some supply pads break the kit's rules
# where they abut another pad.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
place_io_terminals */pad
remove_io_rows

# ======================================================================
# Macro rows
# ======================================================================

set core      [$block getCoreArea]
set core_x0   [expr {[$core xMin] / double($dbu)}]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set core_w    [expr {[$core dx] / double($dbu)}]
set core_h    [expr {[$core dy] / double($dbu)}]
set grid      [[ord::get_db_tech] getManufacturingGrid]
set channel   40.0
set spine_gap 10.0
set halo      20.0

# One macro by a pattern on its instance name
proc macro_inst {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "*${unit}?u_sram" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "macro $unit: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc macro_size {unit} {
  global dbu
  set master [[macro_inst $unit] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place a row west to east from x, bottom edge at y or top edge at y
proc place_row {units x y orient align} {
  global core_x0 core_y0 channel grid dbu
  foreach unit $units {
    lassign [macro_size $unit] width height
    set bottom [expr {$align eq "top" ? $y - $height : $y}]
    set location_x [expr {round(($core_x0 + $x) * $dbu / $grid) * $grid}]
    set location_y [expr {round(($core_y0 + $bottom) * $dbu / $grid) * $grid}]
    set inst [macro_inst $unit]
    $inst setOrient $orient
    $inst setLocation $location_x $location_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $channel}]
  }
}

# The SRAM pins lie on the master's bottom edge. R0 faces them south and
# MX north, so every row turns its pins to a band of logic.
lassign [macro_size u_dm_a0] dm_w dm_h
lassign [macro_size u_egr_ctx] ctx_w ctx_h
set spine_w  [expr {4 * $dm_w + 3 * $channel}]
set spine_h  [expr {2 * $dm_h + $spine_gap}]
set spine_x  [expr {($core_w - $spine_w) / 2}]
set spine_y  [expr {($core_h - $spine_h) / 2}]
set north_x  [expr {$core_w - $ctx_w - 2 * ($dm_w + $channel)}]

place_row {u_frm_ctx u_cm0 u_cm1}          0        0                                 MX bottom
place_row {u_dm_b0 u_dm_b1 u_dm_b2 u_dm_b3} $spine_x $spine_y                          R0 bottom
place_row {u_dm_a0 u_dm_a1 u_dm_a2 u_dm_a3} $spine_x [expr {$spine_y + $dm_h + $spine_gap}] MX bottom
place_row {u_cm2 u_cm3 u_egr_ctx}          $north_x $core_h                           R0 top

# ======================================================================
# Keep-outs
# ======================================================================

# Halos on every macro, and rows cut under them
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Hard blockages over the channels between neighbours in a row, and over
# the gap between the backs of the spine
proc block_channel {west east} {
  global dbu
  set west_box [[macro_inst $west] getBBox]
  set east_box [[macro_inst $east] getBBox]
  set x0 [expr {[$west_box xMax] / double($dbu)}]
  set x1 [expr {[$east_box xMin] / double($dbu)}]
  set y0 [expr {min([$west_box yMin], [$east_box yMin]) / double($dbu)}]
  set y1 [expr {max([$west_box yMax], [$east_box yMax]) / double($dbu)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

foreach {west east} {
  u_frm_ctx u_cm0   u_cm0 u_cm1
  u_cm2 u_cm3       u_cm3 u_egr_ctx
  u_dm_b0 u_dm_b1   u_dm_b1 u_dm_b2   u_dm_b2 u_dm_b3
  u_dm_a0 u_dm_a1   u_dm_a1 u_dm_a2   u_dm_a2 u_dm_a3
} {
  block_channel $west $east
}

set lower [[macro_inst u_dm_b0] getBBox]
set upper [[macro_inst u_dm_a3] getBBox]
create_blockage -region [list [expr {[$lower xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
                             [expr {[$upper xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]]

# ======================================================================
# Routing tracks
# ======================================================================

# Metal1 to Metal5 on the cells' own grid, top metals as the kit sets them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

report_design_area
write_db $build_dir/2_floorplan.odb

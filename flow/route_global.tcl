# ----------------------------------------------------------------------
# route_global.tcl  SRAM diodes, global route, repair, antennas, decap
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/route_report.tcl
source flow/eco_sizing.tcl
set ::clock_tree_built 1
load_stage 8c_sram_slew
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5

# ======================================================================
# Diodes at the SRAM pins
# ======================================================================

# The kit's antenna deck misses a charge that reaches an SRAM pin, or a
# gate behind an SRAM output, where only a higher metal joins the driver.
# A diode beside each such pin protects it whatever the route. Tied pins
# are left alone, since a tie cell's diffusion sits on the same short net.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {pin x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$pin getNet]
  incr diodes
}

proc driven_by_tie {net} {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set halo_clear [expr {round(22.0 * $dbu)}]
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set box [$sram getBBox]
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [driven_by_tie $net] } {
      continue
    }
    if { [$pin isInputSignal] } {
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if { [$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] } {
        set y [expr {[$box yMin] - $halo_clear - [$diode_master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo_clear}]
      }
      place_diode $pin $x $y
    } elseif { [$pin isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
          set location [[$load getInst] getLocation]
          place_diode $load [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"
global_connect
detailed_placement
check_placement

# ======================================================================
# Pad terminals
# ======================================================================

# Each port has a pin on its bond pad and a second one on the pad cell's
# edge, and the detailed router takes one pin a port (DRT-0302). The bond
# pad's pin, the larger, stays.
set dropped 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if { [llength $pins] < 2 } {
    continue
  }
  set largest {}
  set largest_area -1
  foreach pin $pins {
    set area 0
    foreach box [$pin getBoxes] {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    if { $area > $largest_area } {
      set largest $pin
      set largest_area $area
    }
  }
  foreach pin $pins {
    if { $pin ne $largest } {
      odb::dbBPin_destroy $pin
      incr dropped
    }
  }
}
puts "Second port pins dropped: $dropped"

# ======================================================================
# Blockages over the spares' outputs
# ======================================================================

# A spare's output has no net in the base, so the router has no reason to
# keep an access to it and may lay another net's Metal2 over it; a later
# metal change that takes the spare must then reroute that net. Each shape
# of every spare output gets a Metal2 blockage, and the router keeps its
# spacing from it, so no other net's Metal2, a via's pad included, comes
# within one Metal2 spacing of the pin. The blockage leaves out the area
# within one Metal2 spacing and a via pad's overhang of the cell's own
# input pins, which its tie net reaches through Via1. A Via1 blockage was
# left out, since its cut spacing kept those tie nets from their pins.
# The spares are FIRM since their legalization, so the blockages are made
# from their final places; a spare found elsewhere stops the stage. An
# ECO flow lifts the blockages over the pins that it connects.
proc subtract_box {box cut} {
  lassign $box x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if { $cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0 } {
    return [list $box]
  }
  set pieces {}
  if { $cy0 > $y0 } { lappend pieces [list $x0 $y0 $x1 $cy0] }
  if { $cy1 < $y1 } { lappend pieces [list $x0 $cy1 $x1 $y1] }
  set my0 [expr {max($y0, $cy0)}]
  set my1 [expr {min($y1, $cy1)}]
  if { $cx0 > $x0 } { lappend pieces [list $x0 $my0 $cx0 $my1] }
  if { $cx1 < $x1 } { lappend pieces [list $cx1 $my0 $x1 $my1] }
  return $pieces
}

set metal2 [[$db getTech] findLayer Metal2]
set input_clearance [expr {[$metal2 getSpacing] + round(0.10 * $dbu)}]
set spare_outputs 0
set spare_pieces  0
set spare_moved {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set x_property [odb::dbIntProperty_find $inst spare_x]
  set y_property [odb::dbIntProperty_find $inst spare_y]
  set o_property [odb::dbStringProperty_find $inst spare_orient]
  lassign [$inst getLocation] x y
  if { $x_property eq "NULL" || $y_property eq "NULL" || $o_property eq "NULL" ||
       [$x_property getValue] != $x || [$y_property getValue] != $y ||
       [$o_property getValue] ne [$inst getOrient] || [$inst getPlacementStatus] ne "FIRM" } {
    lappend spare_moved [$inst getName]
    continue
  }
  # Tie cells drive their spare's inputs, so only the spares' own outputs
  # are blocked
  if { ![regexp {^spare_\d+_\d+_(nand|nor|inv|aoi|mux|flop)\d+$} [$inst getName]] } {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      foreach shape [$iterm getGeometries] {
        set box [lindex $shape 1]
        lappend inputs [list [expr {[$box xMin] - $input_clearance}] [expr {[$box yMin] - $input_clearance}] \
                             [expr {[$box xMax] + $input_clearance}] [expr {[$box yMax] + $input_clearance}]]
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set box [lindex $shape 1]
      set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      foreach cut $inputs {
        set kept {}
        foreach piece $pieces {
          lappend kept {*}[subtract_box $piece $cut]
        }
        set pieces $kept
      }
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if { $x1 > $x0 && $y1 > $y0 } {
          odb::dbObstruction_create $block $metal2 $x0 $y0 $x1 $y1
          incr spare_pieces
        }
      }
    }
    incr spare_outputs
  }
}
if { [llength $spare_moved] } {
  error "spares not FIRM at their legalized places: [lrange $spare_moved 0 9]"
}
if { $spare_outputs == 0 } {
  error "no spare output found for the blockages"
}
puts "Spare output blockages: $spare_outputs outputs, $spare_pieces boxes on Metal2"

# ======================================================================
# Global route
# ======================================================================

# Signals stay on Metal2 to Metal5. Metal2 and Metal3 are held back most,
# since crowding them slows the detailed router.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 9_grt_before_repair

# ======================================================================
# Repair on routed parasitics
# ======================================================================

# test_mode is held by case analysis, which hides its net from repair,
# yet its slow edge still breaks the slew limit at 18 loads.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_timing.rpt

# Hold delay cells at the SRAM inputs drive them with slow edges, so the
# slew is repaired again and hold checked once more.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_slew.rpt

# SRAM input drivers are sized again on the routed estimate
estimate_parasitics -global_routing
global_route -start_incremental
sram_input_slew_margin 0.8 size
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/9_congestion_sram.rpt
estimate_parasitics -global_routing
sram_input_slew_margin 0.8 report

# ======================================================================
# Antennas
# ======================================================================

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $build_dir/reports/9_antennas.rpt

# ======================================================================
# Decap
# ======================================================================

# Decap takes the empty sites before detailed routing, where it stays
# clean against Metal1; plain fill follows after routing.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# filler_placement must close every gap, so the narrow fill cells that
# did so come out again and leave those gaps to the fill after routing.
# One decap cell in four goes too, so that a later ECO finds room for a
# buffer anywhere in the rows.
set count 0
foreach inst [$block getInsts] {
  if { ![string match DECAP_* [$inst getName]] } {
    continue
  }
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] || [incr count] % 4 == 0 } {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners 9_grt
report_stage 9_grt
write_db $build_dir/9_grt.odb

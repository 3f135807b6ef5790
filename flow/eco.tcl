# ----------------------------------------------------------------------
# eco.tcl  Incremental timing and route repair on the routed database
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/route_report.tcl
source flow/eco_sizing.tcl
source flow/hold_cells.tcl
source flow/clock_trim.tcl
source flow/gate_trim.tcl
set ::clock_tree_built 1
if { $::env(ECO_MODE) eq "shift" } {
  set ::env(FLOW_SDC) constraints/shift.sdc
}
load_stage $::env(ECO_INPUT)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ======================================================================
# Supply pins
# ======================================================================

# global_connect passes dont_touch cells by, so the spare groups' supply
# pins are tied here, with dont_touch lifted for the moment. The rails
# reach them by abutment already.
set tied 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if { [$pin getNet] eq "NULL" && $type in {POWER GROUND} } {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $pin connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      $inst setDoNotTouch $held
      incr tied
    }
  }
}
puts "Supply pins tied: $tied"

# ======================================================================
# Parasitics
# ======================================================================

# Each round repairs on parasitics extracted from its input as routed, in
# a session of its own, so that the nets that an earlier round added are
# seen too. Repair in the session that read sign-off's parasitics (run
# B06) saw none of its own new nets.
read_spef -corner slow $build_dir/$::env(ECO_INPUT)_slow.spef
read_spef -corner fast $build_dir/$::env(ECO_INPUT)_fast.spef
report_corners $::env(ECO_OUTPUT)_before

# ======================================================================
# Repair
# ======================================================================

# Plain fill makes way for new cells; decap stays where it is
set removed 0
foreach inst [$block getInsts] {
  if { [string match FILL_* [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Fill cells removed: $removed"

# Every instance keeps its place but those that repair adds or resizes
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Pins of each net, so that a net that repair merges or splits is found
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

global_route -start_incremental
if { $::env(ECO_MODE) eq "shift" } {
  # Scan shift clocks every domain from one pin, through trees that the
  # functional constraints never compare, so their crossings get hold
  # repair against the shift constraints alone.
  # Setup in shift is mended by sizing alone: the scan-out flop of
  # spi_miso drives its pad through 0.17 pF, and the pad's delay grows
  # with that slew (run B09: -0.352 ns at slow before this round)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  puts "Delay cells at remaining shift hold endpoints: [mend_hold_endpoints $::env(HOLD_SLACK_MARGIN) sg13g2_dlygate4sd1_1]"
} else {
  # Slew and capacitance are repaired by sizing, not by repair_design,
  # whose new nets carry no parasitics in this session. On the routed
  # layout of run B07 it buffered 420 um wires to the SRAM inputs with
  # sg13g2_buf_1 and raised their slew from 0.70 to 1.33 ns. Setup is
  # repaired by sizing and pin swaps alone, for the same reason.
  trim_gate_tree 0.17
  trim_gate_groups 0.22 0.17
  trim_sram_clocks
  buffer_slow_clock_pins 0.17
  repair_electrical_by_sizing 3
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  repair_electrical_by_sizing 3
  sram_input_slew_margin 0.8 size
}
detailed_placement

# Wires of every net on a new, moved or resized cell, and of every net
# whose pins changed, are routed again. A merged net that keeps its old
# wire stops the router with DRT-1010.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]) } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental

set route_args [list -output_drc $build_dir/reports/$::env(ECO_OUTPUT)_route_drc.rpt -or_seed 1 \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# New wires can break the antenna rules; each round reroutes
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/$::env(ECO_OUTPUT)_antennas.rpt

filler_placement -prefix FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set output $::env(ECO_OUTPUT)
write_db      $build_dir/$output.odb
write_def     $build_dir/$output.def
write_verilog $build_dir/$output.v
write_verilog -include_pwr_gnd $build_dir/${output}_pg.v

# ----------------------------------------------------------------------
# cts.tcl  Clock trees, early SRAM clock and post-tree repair
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/route_report.tcl

# The stitched database once scan stitching exists, else the placed one
read_db $::env(CTS_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5

# Mean of the late arrivals at a list of clock pins, which is the slow corner
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers that clk_core alone reaches, the SRAMs apart
proc core_register_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set names {}
    foreach arriving [get_property $pin clocks] {
      lappend names [get_name $arriving]
    }
    if { [get_property $pin lib_pin_name] ne "A_CLK" && $names eq "clk_core" } {
      lappend pins $pin
    }
  }
  return $pins
}

# ======================================================================
# SRAM clock pins off the register tree
# ======================================================================

# The macros are clocked about 0.7 ns ahead of their registers, for hold
# at their inputs, so the tree builder never sees them.
set core_clock_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst findITerm A_CLK] getNet] eq $core_clock_net } {
    [$inst findITerm A_CLK] disconnect
    lappend srams $inst
  }
}
puts "SRAM clock pins off [$core_clock_net getName]: [llength $srams]"

# ======================================================================
# Register trees
# ======================================================================

# The kit's fanout limit of 8 holds on clock nets too
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     200 \
  -repair_clock_nets

# The register tree starts behind a delay cell beside its root buffer.
# The macros' own tree is three buffers deep and arrived only 0.47 to
# 0.61 ns ahead of the registers in run B04, against the planned 0.5 to
# 0.9 ns, so the registers are moved later by about 0.3 ns at the slow
# corner. Placed before the tree, the cell was taken for its root.
foreach pin [$core_clock_net getITerms] {
  if { ![$pin isInputSignal] } {
    continue
  }
  set root [$pin getInst]
  set register_delay [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 \
    -net [$core_clock_net getName] -load_pins [get_pins [$root getName]/[[$pin getMTerm] getName]] \
    -buffer_name clkdly_core_regs -net_name clkdly_core_regs_net]]]
  [[$register_delay findITerm X] getNet] setSigType CLOCK
  $register_delay setLocation {*}[$root getLocation]
  puts "Register tree root [$root getName] behind [$register_delay getName]"
}
detailed_placement

# The tree builder can leave a root or branch net over the kit's fanout
# limit of 8 (the SPI root drove 16 in run B04). Its loads are split by
# position among new buffers of the same drive.
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads [list [[$pin getInst] getName]/[[$pin getMTerm] getName] [lindex [[$pin getInst] getLocation] 0]]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set loads  [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  set name   [$net getName]
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend pins [get_pins [lindex $load 0]]
    }
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell sg13g2_buf_8 -net $name \
      -load_pins $pins -buffer_name ${name}_split$group -net_name ${name}_split${group}_net]]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr split
  }
  puts "Clock net $name: [llength $loads] loads split over $groups buffers"
}
if { $split > 0 } {
  detailed_placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_mean [mean_arrival [core_register_pins]]

# ======================================================================
# SRAM tree
# ======================================================================

# The macros hang from the pad's net by a tree of their own: a root
# buffer under the pad, one buffer for each row of macros and one beside
# each macro's clock pin, outside its halo, which keeps the pin's slew
# sharp. Delay cells then bring each macro to the planned offset. The aim
# is the middle of the window of 0.5 to 0.9 ns: on the routed layout of
# run B08 the register trees arrived 0.105 ns later than estimated here,
# and the macros 0.01 to 0.15 ns later than the registers' shift (the
# north row 0.08 to 0.11 ns earlier), so an aim of 0.80 put the north
# row at 0.91 to 0.98 ns. The ECO trims what routing still moves.
set target_offset 0.70
set halo_clear    [expr {round(22.0 * $dbu)}]
set leaf_master   [$db findMaster sg13g2_buf_4]

proc add_clock_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $inst
}

set pad_box   [[$block findInst u_pad_core_clk] getBBox]
set core      [$block getCoreArea]
set root      [add_clock_buffer clkbuf_sram_root sg13g2_buf_16 \
                [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] [expr {[$core yMax] - round(20.0 * $dbu)}] \
                $core_clock_net]
set root_net  [[$root findITerm X] getNet]

# Leaves, grouped into rows by the height of their clock pins
array set rows {}
set leaves {}
foreach sram $srams {
  set pin_box [[$sram findITerm A_CLK] getBBox]
  set box     [$sram getBBox]
  set x       [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if { [$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] } {
    set y [expr {[$box yMin] - $halo_clear - [$leaf_master getHeight]}]
  } else {
    set y [expr {[$box yMax] + $halo_clear}]
  }
  lappend rows([expr {round($y / (50.0 * $dbu))}]) [list $sram $x $y]
}

foreach row [lsort -integer [array names rows]] {
  set sum_x 0
  set sum_y 0
  foreach member $rows($row) {
    lassign $member sram x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count  [llength $rows($row)]
  set branch [add_clock_buffer clkbuf_sram_row$row sg13g2_buf_8 \
               [expr {$sum_x / $count}] [expr {$sum_y / $count}] $root_net]
  foreach member $rows($row) {
    lassign $member sram x y
    set name clkbuf_sram_[lindex [split [$sram getName] .] end-1]
    set leaf [add_clock_buffer $name sg13g2_buf_4 $x $y [[$branch findITerm X] getNet]]
    [$sram findITerm A_CLK] connect [[$leaf findITerm X] getNet]
    lappend leaves [list $sram $leaf]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# A macro that arrives too early gets a delay cell ahead of its leaf
set sram_pins {}
foreach entry $leaves {
  lassign $entry sram leaf
  set pin [get_pins [$sram getName]/A_CLK]
  lappend sram_pins $pin
  for {set step 0} {$step < 4} {incr step} {
    set offset [expr {$register_mean - [get_property $pin arrival_max_rise]}]
    puts [format "%-28s step %d offset %.3f ns" [$sram getName] $step $offset]
    if { $offset - $target_offset < 0.05 } {
      break
    }
    set cell [expr {$offset - $target_offset > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -net [[[$leaf findITerm A] getNet] getName] \
      -load_pins [get_pins [$leaf getName]/A] \
      -buffer_name [$leaf getName]_delay$step -net_name [$leaf getName]_delay${step}_net
    detailed_placement
    estimate_parasitics -placement
  }
}

# ======================================================================
# Repair after the tree
# ======================================================================

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_clock_skew
foreach clock {clk_core clk_line clk_spi} {
  report_clock_latency -clock $clock
}
puts [format "Register clock mean %.3f ns, SRAM clock mean %.3f ns" [mean_arrival [core_register_pins]] [mean_arrival $sram_pins]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners 8_cts
report_stage 8_cts
write_db $build_dir/8_cts.odb

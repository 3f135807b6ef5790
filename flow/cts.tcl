# ----------------------------------------------------------------------
# cts.tcl  Clock trees, early SRAM clock and post-tree repair
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/route_report.tcl
source flow/clock_trim.tcl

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

proc add_clock_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setSigType CLOCK
  if { $input ne "NULL" } {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $net
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size items {object x y}, each no wider than span
# (in database units, 0 for any), by halving the wider side
proc position_groups {items size {span 0}} {
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if { [llength $items] == 1 || ([llength $items] <= $size && ($span == 0 || max($width, $height) <= $span)) } {
    return [list $items]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set items  [lsort -integer -index $axis $items]
  set groups [expr {max(2, int(ceil([llength $items] / double($size))))}]
  set split  [expr {int(round([llength $items] * ($groups / 2) / double($groups)))}]
  return [concat [position_groups [lrange $items 0 $split-1] $size $span] \
                 [position_groups [lrange $items $split end] $size $span]]
}

# ======================================================================
# Clock gates off the register tree
# ======================================================================

# sg13g2_slgcp_1 cannot drive its flops within the clock-pin slew limit,
# so each gate drives one level of buffers, at most eight flops each
# within 60 um, as the tree builder's leaf clusters, and stands among
# them. A gate whose buffers are more than four, or spread over more than
# 80 um, is cloned, each copy on the same enables driving four buffers at
# most within 80 um. A drive-1 gate that drove eight buffers over 150 um
# took 0.58 ns from its clock to its output at slow on the routed layout of run G01,
# against 0.16 ns for a light load, and its flops arrived 0.5 ns after the
# registers' mean. The gates' clock pins leave
# the register tree and get a tree of their own from the pad's net, ahead
# of the register tree's delay cell, which brings the gated flops in line
# with the rest.
set gates      {}
set gate_index 0
set gate_master [$db findMaster sg13g2_slgcp_1]
foreach inst [$block getInsts] {
  if { [$inst getMaster] ne $gate_master || [[$inst findITerm CLK] getNet] ne $core_clock_net } {
    continue
  }
  [$inst findITerm CLK] disconnect

  set gated_net [[$inst findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm {*}[center [$iterm getInst]]]
    }
  }
  set groups {}
  foreach group [position_groups $loads 8 [expr {round(60.0 * $dbu)}]] {
    set group_x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set group_y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    lappend groups [list $group $group_x $group_y]
  }
  set clusters [position_groups $groups 4 [expr {round(80.0 * $dbu)}]]
  set copies   [llength $clusters]
  set group_index 0
  for {set copy 0} {$copy < $copies} {incr copy} {
    if { $copy == 0 } {
      set gate     $inst
      set gate_net $gated_net
    } else {
      set gate     [odb::dbInst_create $block $gate_master [$inst getName]_copy$copy]
      set gate_net [odb::dbNet_create $block [$gated_net getName]_copy$copy]
      $gate_net setSigType CLOCK
      foreach pin {GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $gate_net
      $gate setPlacementStatus PLACED
    }
    lappend gates $gate

    set sum_x 0
    set sum_y 0
    set members [lindex $clusters $copy]
    foreach member $members {
      lassign $member group group_x group_y
      set buffer [add_clock_buffer clkbuf_gate${gate_index}_$group_index sg13g2_buf_4 $group_x $group_y $gate_net]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect [[$buffer findITerm X] getNet]
      }
      set sum_x [expr {$sum_x + $group_x}]
      set sum_y [expr {$sum_y + $group_y}]
      incr group_index
    }
    $gate setLocation [expr {round($sum_x / double([llength $members]))}] [expr {round($sum_y / double([llength $members]))}]
  }
  puts [format "Clock gate %-48s %3d flops on %2d buffers, %d copies" [$inst getName] [llength $loads] [llength $groups] $copies]
  incr gate_index
}
puts "Clock gates off [$core_clock_net getName]: [llength $gates]"
detailed_placement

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
set register_delays {}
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
  lappend register_delays $register_delay
  puts "Register tree root [$root getName] behind [$register_delay getName]"
}
detailed_placement

# ======================================================================
# Clock gate tree
# ======================================================================

# The gates get a tree of their own from the pad's net, built here level
# by level: groups of at most eight by position, each on a buffer at its
# centre, up to a root beside the pad. The tree builder cannot serve it,
# since a second run in one session stops in its characterization
# (CTS-0065), and a first run would take the gated nets for its own.
set pad_box   [[$block findInst u_pad_core_clk] getBBox]
set core      [$block getCoreArea]
set gate_root [add_clock_buffer clkbuf_gate_root sg13g2_buf_16 \
                [expr {([$pad_box xMin] + [$pad_box xMax]) / 2 + round(30.0 * $dbu)}] \
                [expr {[$core yMax] - round(20.0 * $dbu)}] $core_clock_net]
set nodes {}
foreach gate $gates {
  lappend nodes [list [$gate findITerm CLK] {*}[center $gate]]
}
set level 0
while { [llength $nodes] > 8 } {
  set master [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
  set next   {}
  set index  0
  foreach group [position_groups $nodes 8 [expr {$level == 0 ? round(250.0 * $dbu) : 0}]] {
    set group_x [expr {round([::tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
    set group_y [expr {round([::tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / double([llength $group]))}]
    set buffer [add_clock_buffer clkbuf_gates_l${level}_$index $master $group_x $group_y NULL]
    foreach node $group {
      [lindex $node 0] connect [[$buffer findITerm X] getNet]
    }
    lappend next [list [$buffer findITerm A] $group_x $group_y]
    incr index
  }
  puts "Clock gate tree level $level: [llength $next] buffers"
  set nodes $next
  incr level
}

# The top level hangs from a buffer at the middle of its nodes, since the
# root beside the pad drove all seven level-1 buffers on one net from the
# core's north edge, and that net's far ends came 0.7 ns after the root
# on the routed layout of run V16
if { [llength $nodes] > 1 } {
  set xs [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set ys [lsort -integer [lmap node $nodes {lindex $node 2}]]
  set top [add_clock_buffer clkbuf_gates_l${level}_0 sg13g2_buf_16 \
            [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] NULL]
  foreach node $nodes {
    [lindex $node 0] connect [[$top findITerm X] getNet]
  }
  set nodes [list [list [$top findITerm A]]]
}
foreach node $nodes {
  [lindex $node 0] connect [[$gate_root findITerm X] getNet]
}
global_connect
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
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net $name \
      -load_pins $pins -buffer_name ${name}_split$group -net_name ${name}_split${group}_net]]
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

# Gated and ungated registers of clk_core
proc gated_split {pins} {
  set gated   {}
  set ungated {}
  foreach pin $pins {
    if { [clock_gate_above $pin] ne "" } {
      lappend gated $pin
    } else {
      lappend ungated $pin
    }
  }
  return [list $gated $ungated]
}

proc report_arrivals {label pins} {
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set values [lsort -real [lmap pin $pins {get_property $pin $property}]]
    puts [format "%-8s registers at %-4s: %4d, mean %.3f ns, min %.3f, max %.3f" $label $corner \
      [llength $values] [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
  }
}

# The gate tree's root is delayed until the gated registers' mean lies
# within 0.03 ns of the ungated registers' mean at slow. A gate tree that
# arrives late moves the register tree instead, and the macros follow;
# but a cell there drives both register roots and moved them by 0.35 ns
# in run V15, where the gate tree trailed by 0.039 ns: the whole core
# tree then came 0.5 ns later, and the SPI output's shift-mode budget
# failed. So a gate tree that trails by less than 0.15 ns stays as it is.
lassign [gated_split [core_register_pins]] gated_pins ungated_pins
for {set step 0} {[llength $gated_pins] > 0 && $step < 8} {incr step} {
  set difference [expr {[mean_late_arrival $ungated_pins] - [mean_late_arrival $gated_pins]}]
  puts [format "Gated registers %.3f ns ahead of the ungated ones, step %d" $difference $step]
  if { abs($difference) < 0.03 || ($difference < 0 && $difference > -0.15) } {
    break
  }
  if { $difference > 0 } {
    set roots [list $gate_root]
  } else {
    set roots $register_delays
  }
  set first [lindex $roots 0]
  set cell  [expr {abs($difference) > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
  set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [[[$first findITerm A] getNet] getName] \
    -load_pins [lmap root $roots {get_pins [$root getName]/A}] -buffer_name [$first getName]_delay$step \
    -net_name [$first getName]_delay${step}_net]]
  [[$delay findITerm X] getNet] setSigType CLOCK
  $delay setLocation {*}[$first getLocation]
  puts "[$delay getName] ($cell) ahead of [join [lmap root $roots {$root getName}] {, }]"
  detailed_placement
  estimate_parasitics -placement
}
report_arrivals ungated $ungated_pins
if { [llength $gated_pins] > 0 } {
  report_arrivals gated $gated_pins
}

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

# A macro that arrives too early gets a delay cell ahead of its leaf.
# The cells stop within 0.10 ns over the aim, since routing took about
# 0.2 ns off two macros' lead in run V16.
set sram_pins {}
foreach entry $leaves {
  lassign $entry sram leaf
  set pin [get_pins [$sram getName]/A_CLK]
  lappend sram_pins $pin
  for {set step 0} {$step < 4} {incr step} {
    set offset [sram_clock_lead [$sram getName]]
    puts [format "%-28s step %d lead %.3f ns over %d own registers" [$sram getName] $step $offset \
      [llength $::sram_port_pins([$sram getName])]]
    if { $offset - $target_offset < 0.10 } {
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

# A register that the tree builder hangs on a branch net sees the far-end
# slew of that net, over the 150 ps limit at typical. Each register clock
# pin over 0.17 ns at slow gets a buffer of its own beside it, as in the
# repair rounds after routing.
estimate_parasitics -placement
if { [buffer_slow_clock_pins 0.17] > 0 } {
  detailed_placement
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

# Gate tree lead
# The gate tree is sped up by about its routed lag once the repair above
# has seen the trees balanced. On the routed layouts of runs V15, V16 and
# D2 the gated registers came 0.23 to 0.30 ns later than estimated here,
# and the repair rounds after routing can slow a leading gate tree by
# sizing but found no cell left to speed a trailing one, so the aim lies
# a little over the largest lag. Sizing the delay cells ahead of the gate
# root gained only 0.11 ns in run D3, so they are taken out, one at a
# time while that brings the lead nearer its aim.
proc gate_tree_lead {gated ungated} {
  estimate_parasitics -placement
  return [expr {[mean_late_arrival $ungated] - [mean_late_arrival $gated]}]
}

proc remove_clock_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach pin [$output getITerms] {
    if { [$pin getInst] ne $inst } {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set gate_lead 0.35
lassign [gated_split [core_register_pins]] gated_pins ungated_pins
if { [llength $gated_pins] > 0 } {
  set lead [gate_tree_lead $gated_pins $ungated_pins]
  while { 1 } {
    set best ""
    foreach cell [get_cells -quiet clkbuf_gate_root_delay*] {
      set delay [expr {[get_property [get_pins [get_full_name $cell]/X] arrival_max_rise]
                     - [get_property [get_pins [get_full_name $cell]/A] arrival_max_rise]}]
      set trial [expr {$lead + $delay}]
      if { abs($trial - $gate_lead) < abs($lead - $gate_lead) && ($best eq "" || $delay > [lindex $best 1]) } {
        set best [list [get_full_name $cell] $delay]
      }
    }
    if { $best eq "" } {
      break
    }
    remove_clock_buffer [$block findInst [lindex $best 0]]
    set removed [gate_tree_lead $gated_pins $ungated_pins]
    puts [format "Gate tree lead %.3f -> %.3f ns: %s taken out" $lead $removed [lindex $best 0]]
    set lead $removed
  }
  puts [format "Gate tree lead %.3f ns at slow, aim %.2f ns" $lead $gate_lead]
}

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
lassign [gated_split [core_register_pins]] gated_pins ungated_pins
report_arrivals ungated $ungated_pins
if { [llength $gated_pins] > 0 } {
  report_arrivals gated $gated_pins
}
foreach entry $leaves {
  set sram [[lindex $entry 0] getName]
  puts [format "SRAM clock lead %-28s %.3f ns over %d own registers" $sram [sram_clock_lead $sram] \
    [llength $::sram_port_pins($sram)]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners 8_cts
report_stage 8_cts
write_db $build_dir/8_cts.odb

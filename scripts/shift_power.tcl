# ----------------------------------------------------------------------
# shift_power.tcl  Scan-shift power from a gate-level dump
# ----------------------------------------------------------------------

set database $::env(POWER_DB)
set spef     $::env(POWER_SPEF)
set vcd      $::env(POWER_VCD)
set scope    [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "scan_shift_tb/dut"}]
set out_dir  $::env(POWER_OUT)
set sdc      constraints/shift.sdc

foreach file [list $database $spef $vcd $sdc] {
  if { ![file readable $file] } {
    puts "shift power: FAIL, cannot read $file"
    exit 1
  }
}

# Typical corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# The timer carries no activity across a clock-to-output arc of a cell
# without a flop model, so the SRAM read data and the logic behind it
# would keep none. A run-time copy of each SRAM view drops that arc, which
# makes A_DOUT a start point that takes its activity from the dump. This
# session reports power only.
file mkdir $out_dir
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  set reader [open $sram_dir/lib/${master}_typ_1p20V_25C.lib]
  set text [read $reader]
  close $reader
  set arcs [regexp -all -indices -inline {timing\(\)\s*\{\s*related_pin\s*:\s*"A_CLK"\s*;\s*timing_type\s*:\s*rising_edge\s*;} $text]
  if { [llength $arcs] != 1 } {
    puts "shift power: FAIL, [llength $arcs] clock-to-output arcs in the $master view, expected 1"
    exit 1
  }
  set first [lindex $arcs 0 0]
  set depth 0
  for {set index [string first "\{" $text $first]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if { $char eq "\{" } {
      incr depth
    } elseif { $char eq "\}" && [incr depth -1] == 0 } {
      break
    }
  }
  set writer [open $out_dir/${master}_typ_1p20V_25C.lib w]
  puts -nonewline $writer [string replace $text $first $index]
  close $writer
  read_liberty $out_dir/${master}_typ_1p20V_25C.lib
}

read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ======================================================================
# Activity
# ======================================================================

# The timer warns when the dump's clock differs from the SDC's by more
# than 10% or does not toggle, so its messages are kept and searched
sta::redirect_string_begin
read_vcd -scope $scope $vcd
report_activity_annotation
set vcd_report [sta::redirect_string_end]
puts $vcd_report
set clock_warnings [regexp -all -line {^.*STA-(1450|1452|1453).*$} $vcd_report]

# A net counts as annotated when the dump set its driver's activity.
# Cells without a Liberty view (bond pads, fill) carry no power.
set nets      0
set annotated 0
set missing   {}
foreach inst [get_cells *] {
  if { [get_property $inst liberty_cell] eq "" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    incr nets
    if { [lindex [get_property $pin activity] 2] in {vcd clock} } {
      incr annotated
    } elseif { [llength $missing] < 20 } {
      lappend missing [get_full_name $pin]
    }
  }
}
foreach port [all_inputs] {
  if { [get_property $port direction] ne "input" || [sta::port_direction $port] in {power ground} } {
    continue
  }
  incr nets
  set pin [sta::find_pin [get_name $port]]
  if { $pin ne "NULL" && [lindex [get_property $pin activity] 2] in {vcd clock} } {
    incr annotated
  } elseif { [llength $missing] < 20 } {
    lappend missing [get_name $port]
  }
}
if { $nets == 0 } {
  puts "shift power: FAIL, no driven nets found"
  exit 1
}
set share [expr {100.0 * $annotated / $nets}]
puts [format "Nets annotated: %d of %d driven nets (%.2f%%)" $annotated $nets $share]
if { $annotated < $nets } {
  puts "Not annotated, first [llength $missing]: $missing"
}

# The clock tree takes its activity from the SDC's clock, the rest from
# the dump, so the two must agree
set clock_pin [sta::find_pin core_clk]
lassign [get_property $clock_pin activity] clock_density clock_duty clock_origin
set period [get_property [get_clocks clk_scan] period]
puts [format "Clock activity: %.4g transitions/s, duty %.3f, from %s, period %.1f ns, %d warnings on the dump's clock" \
  $clock_density $clock_duty $clock_origin $period $clock_warnings]

# ======================================================================
# Power
# ======================================================================

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report

set groups {Sequential sequential Combinational combinational Clock clock Macro macro Pad pad Total total}
foreach {heading name} $groups {
  if { ![regexp -line "^$heading\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total] ||
       ![string is double -strict $total] } {
    puts "shift power: FAIL, no $heading line in report_power"
    exit 1
  }
  set power($name) [expr {$total * 1e3}]
}
set sum [expr {$power(sequential) + $power(combinational) + $power(clock) + $power(macro) + $power(pad)}]

set failures {}
if { $annotated < $nets } {
  lappend failures "[expr {$nets - $annotated}] nets not annotated"
}
if { $clock_warnings || abs($clock_density * $period * 1e-9 / 2.0 - 1.0) > 0.01 } {
  lappend failures "dump clock unlike the $period ns shift clock"
}
if { abs($sum - $power(total)) > 0.001 * $power(total) } {
  lappend failures "groups add up to [format %.3f $sum] mW"
}
if { $power(total) <= 0.0 } {
  lappend failures "no power"
}

set message [format "shift power: %.3f mW at typical, %.1f MHz (clock %.3f, sequential %.3f, combinational %.3f, macro %.3f, pad %.3f mW), %.2f%% of %d nets annotated" \
  $power(total) [expr {1e3 / $period}] $power(clock) $power(sequential) $power(combinational) \
  $power(macro) $power(pad) $share $nets]
if { [llength $failures] } {
  puts "$message: FAIL, [join $failures {, }]"
  exit 1
}
puts "$message: ok"
exit 0

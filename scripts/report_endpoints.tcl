# ----------------------------------------------------------------------
# report_endpoints.tcl  Worst setup and hold endpoints by class
# ----------------------------------------------------------------------

# One mode and one corner a session, as sign-off judges them, so that no
# generated clock mixes the corners' latencies. Reads the database, the
# mode's constraints and the corner's extracted parasitics.
set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set mode     $::env(REPORT_MODE)
set corner   $::env(REPORT_CORNER)
set count    [expr {[info exists ::env(REPORT_COUNT)] ? $::env(REPORT_COUNT) : 10}]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
array set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C}
}
lassign $corner_views($corner) cells srams pads

read_liberty $platform_dir/lib/$cells.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$srams.lib
}
read_liberty $io_dir/lib/$pads.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef ${spef}_$corner.spef

# Name of a path's clock at one end, empty where that end has none
# (OpenSTA gives the string NULL there)
proc path_clock {path side} {
  set clock [get_property $path $side]
  if { $clock eq "NULL" || $clock eq "" } {
    return ""
  }
  return [get_name $clock]
}

# Class of a path from its ends and its group
proc path_class {path} {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  if { [get_property $end is_port] || [get_property $start is_port] } {
    return "port budget"
  }
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    lappend clocks [path_clock $path $side]
  }
  if { [lindex $clocks 0] ne [lindex $clocks 1] } {
    return "crossing"
  }
  set end_lib   [get_property $end lib_pin_name]
  set start_cell [get_property [get_cells -of_objects $start] ref_name]
  set end_cell   [get_property [get_cells -of_objects $end] ref_name]
  if { [string match RM_IHPSG13* $start_cell] } {
    return "SRAM read"
  }
  if { [string match RM_IHPSG13* $end_cell] } {
    return "SRAM input"
  }
  if { $end_lib in {SCD SCE} } {
    return "scan"
  }
  if { $end_lib in {RESET_B SET_B} } {
    return "reset"
  }
  return "register"
}

foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
               -unique_paths_to_endpoint -sort_by_slack]
  set rows {}
  foreach path $paths {
    set group [path_clock $path endpoint_clock]
    lappend rows [list [get_property $path slack] [path_class $path] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $group]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
  puts "$kind $mode $corner: $count worst endpoints"
  foreach row $rows {
    lassign $row slack class start end group
    puts [format "  %8.3f  %-12s %-8s %s -> %s" $slack $class $group $start $end]
  }
}

# Ports of the telecom bus and SPI, worst slack against their budgets
array set port_groups {
  rx      {rx_data[*] rx_parity rx_spe rx_c1j1v1}
  tx      {tx_data[*] tx_parity tx_spe tx_c1j1v1}
  spi_in  {spi_mosi spi_cs_n}
  spi_out {spi_miso}
}
foreach group {rx tx spi_in spi_out} {
  set ports [get_ports $port_groups($group)]
  set side  [expr {$group in {rx spi_in} ? "-from" : "-to"}]
  set line  [format "ports %-7s %s %s:" $group $mode $corner]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      append line " $kind none"
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    append line [format " %s %.3f ns" $kind $worst]
  }
  puts $line
}


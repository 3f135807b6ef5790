# ----------------------------------------------------------------------
# check_utilization.tcl  Cell and macro utilization of the core
# ----------------------------------------------------------------------

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/mayfly_tsi/final.odb"}]
set util_max [expr {[info exists ::env(UTIL_MAX)] ? $::env(UTIL_MAX) : 70.0}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The timer's own figure, which counts every placed instance in the core
report_design_area

# Cells and macros, fill and decap apart
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] eq "CORE_SPACER" } {
    set fill_area [expr {$fill_area + $area}]
  } elseif { [$master isCore] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
if { $core_area <= 0 || $cell_area <= 0 || $macro_area <= 0 } {
  puts "FAIL  no core, cells or macros in $database"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Core %.0f um2, cells %.0f um2 (%.1f%%), macros %.0f um2 (%.1f%%), fill and decap %.0f um2" \
  $core_area $cell_area [expr {100.0 * $cell_area / $core_area}] \
  $macro_area [expr {100.0 * $macro_area / $core_area}] $fill_area]

# The ceiling is the density at which flat IHP blocks still routed clean
if { $utilization > $util_max } {
  puts [format "FAIL  utilization %.1f%%, at most %.1f%%" $utilization $util_max]
  exit 1
}
puts [format "ok    utilization %.1f%%, at most %.1f%%" $utilization $util_max]

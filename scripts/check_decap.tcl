# ----------------------------------------------------------------------
# check_decap.tcl  Decap share of the empty row sites
# ----------------------------------------------------------------------

set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/mayfly_tsi/final.odb"}]
set share_min [expr {[info exists ::env(DECAP_MIN)] ? $::env(DECAP_MIN) : 60.0}]

read_db $database
set block [ord::get_db_block]

# Row sites, and the sites that cells other than fill and decap take
set site_width 0
set row_sites  0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  incr row_sites [$row getSiteCount]
}

set logic_sites 0
set decap_sites 0
set fill_sites  0
set decap_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set sites [expr {[$master getWidth] / $site_width}]
  if { [string match sg13g2_decap_* [$master getName]] } {
    incr decap_sites $sites
    incr decap_cells
  } elseif { [$master getType] eq "CORE_SPACER" } {
    incr fill_sites $sites
  } else {
    incr logic_sites $sites
  }
}

set empty_sites [expr {$row_sites - $logic_sites}]
if { $row_sites == 0 || $empty_sites <= 0 } {
  puts "FAIL  no empty row sites in $database"
  exit 1
}
set share [expr {100.0 * $decap_sites / $empty_sites}]
puts [format "Row sites %d, logic %d, empty %d, decap %d (%d cells), fill %d" \
  $row_sites $logic_sites $empty_sites $decap_sites $decap_cells $fill_sites]
if { $share < $share_min } {
  puts [format "FAIL  decap in %.1f%% of the empty row sites, at least %.1f%% required" $share $share_min]
  exit 1
}
puts [format "ok    decap in %.1f%% of the empty row sites, at least %.1f%% required" $share $share_min]

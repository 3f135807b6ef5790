# ----------------------------------------------------------------------
# finish.tcl  Fill cells, final views and extracted timing
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/route_report.tcl
source flow/extract_corners.tcl
set ::clock_tree_built 1
load_stage $::env(FINISH_INPUT)
set_propagated_clock [all_clocks]

# ======================================================================
# Fill
# ======================================================================

# Plain fill only, since decap cells after routing can break spacing to
# the wires on Metal1
filler_placement -prefix FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# global_connect passes dont_touch cells by, so the spare groups' supply
# pins are tied here, with dont_touch lifted for the moment. The rails
# reach them by abutment already.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if { [$pin getNet] eq "NULL" && $type in {POWER GROUND} } {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $pin connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      $inst setDoNotTouch $held
    }
  }
}

# ======================================================================
# Views
# ======================================================================

# A net that bears an instance's name, as each spare group's tie net
# does, is a duplicate name in Verilog, so the net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# ======================================================================
# Extracted timing
# ======================================================================

extract_corners final

report_clock_skew
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage final

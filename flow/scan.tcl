# ----------------------------------------------------------------------
# scan.tcl  Scan flop replacement ahead of the power grid
# ----------------------------------------------------------------------

source flow/setup.tcl
load_stage 2_floorplan

# scan_replace crashes on IHP once the grid exists, so it runs here.
# Chains are stitched after global placement, by location.
scan_replace

# Scan enables on the scan_en pad, so that placement and repair see the
# enable tree. Scan data pins are left for stitching.
set block      [ord::get_db_block]
set enable_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set replaced   0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    [$inst findITerm SCE] connect $enable_net
    incr replaced
  }
}
puts "Scan flops: $replaced on [$enable_net getName]"

# Stitching shifts through every clock gate, which holds only while the
# gate's test enable is scan_en
set gates  0
set closed {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    incr gates
    if { [[$inst findITerm SCE] getNet] ne $enable_net } {
      lappend closed [$inst getName]
    }
  }
}
if { [llength $closed] > 0 } {
  error "clock gates with a test enable off [$enable_net getName]: [join $closed {, }]"
}
puts "Clock gates: $gates, test enables on [$enable_net getName]"

write_db $build_dir/3_scan.odb

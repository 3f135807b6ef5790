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

write_db $build_dir/3_scan.odb

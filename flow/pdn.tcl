# ----------------------------------------------------------------------
# pdn.tcl  Core ring, straps and SRAM grids
# ----------------------------------------------------------------------

source flow/setup.tcl
load_stage 3_scan

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# Ring in the core margin, fed by the five VDD and five VSS pads. The two
# 10 um rings run side by side around the core, so their spacing is the
# kit's TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um over a
# parallel run of more than 50 um), kept on both layers.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
  -spacings {5.0 5.0} -core_offsets {6.0 6.0} -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Two 2 um straps every four rows leave two thirds of Metal5 to signals
add_pdn_stripe -grid core_grid -layer Metal5    -width 2.0 -pitch 15.12 -offset 5.67 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 60.48 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 60.48 -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ======================================================================
# SRAM grids
# ======================================================================

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.12 -offset 5.67
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/4_pdn.odb

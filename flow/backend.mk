# ----------------------------------------------------------------------
# backend.mk  Clock tree, routing, finishing and GDS stages
# ----------------------------------------------------------------------

STAMP_EXTRA_cts          = flow/route_report.tcl flow/backend.mk flow/clock_trim.tcl
STAMP_EXTRA_cts_shift    = flow/route_report.tcl flow/backend.mk flow/hold_cells.tcl
STAMP_EXTRA_sram_slew    = flow/backend.mk flow/eco_sizing.tcl
STAMP_EXTRA_route_global = flow/route_report.tcl flow/backend.mk flow/eco_sizing.tcl
STAMP_EXTRA_route_detail = flow/route_report.tcl flow/backend.mk
STAMP_EXTRA_finish       = flow/route_report.tcl flow/backend.mk flow/extract_corners.tcl

export HOLD_SLACK_MARGIN   ?= 0.05
export ROUTE_THREADS       ?= 8
export ROUTE_END_ITERATION ?= 40
export FINISH_INPUT        ?= 10_route

# The GDS is streamed from the repaired database
GDS_SOURCE ?= eco

# The clock tree starts from the stitched placement
export CTS_INPUT ?= $(abspath $(FLOW_BUILD_DIR)/7b_stitch.odb)

.PHONY: cts cts_shift global_route detail_route finish gds eco backend layout-image

cts: $(FLOW_BUILD_DIR)/8_cts.odb
cts_shift: $(FLOW_BUILD_DIR)/8b_shift.odb
global_route: $(FLOW_BUILD_DIR)/9_grt.odb
detail_route: $(FLOW_BUILD_DIR)/10_route.odb
finish: $(FLOW_BUILD_DIR)/final.odb
gds: $(FLOW_BUILD_DIR)/$(GDS_SOURCE).gds
backend: gds

$(FLOW_BUILD_DIR)/8_cts.odb: $(FLOW_BUILD_DIR)/7b_stitch.odb $(STAMPS)/cts.stamp
	$(call RUN_STAGE,cts)

# Hold in scan shift is repaired on the tree before routing
$(FLOW_BUILD_DIR)/8b_shift.odb: $(FLOW_BUILD_DIR)/8_cts.odb $(STAMPS)/cts_shift.stamp
	$(call RUN_STAGE,cts_shift)

# SRAM input slew is given its margin on the tree before routing
$(FLOW_BUILD_DIR)/8c_sram_slew.odb: $(FLOW_BUILD_DIR)/8b_shift.odb $(STAMPS)/sram_slew.stamp
	$(call RUN_STAGE,sram_slew)

$(FLOW_BUILD_DIR)/9_grt.odb: $(FLOW_BUILD_DIR)/8c_sram_slew.odb $(STAMPS)/route_global.stamp
	$(call RUN_STAGE,route_global)

$(FLOW_BUILD_DIR)/10_route.odb: $(FLOW_BUILD_DIR)/9_grt.odb $(STAMPS)/route_detail.stamp
	$(call RUN_STAGE,route_detail)

$(FLOW_BUILD_DIR)/final.odb: $(FLOW_BUILD_DIR)/10_route.odb $(STAMPS)/finish.stamp
	$(call RUN_STAGE,finish)

$(FLOW_BUILD_DIR)/final.def $(FLOW_BUILD_DIR)/final.v: $(FLOW_BUILD_DIR)/final.odb
	test -f $@

# ======================================================================
# GDS
# ======================================================================

KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS  = $(KIT_KLAYOUT)/tech/scripts
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
# The kit's PCell library writes and deletes a fixed file under TMPDIR, so
# two builds on one machine each get a folder of their own
KIT_KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) TMPDIR=$(abspath $(FLOW_BUILD_DIR))/tmp

GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
           $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(IO_DIR)/lef/sg13g2_io.lef \
           $(PLATFORM_DIR)/lef/bondpad_70x70.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
            $(IO_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Die side in um from the DEF's DIEAREA
die_side = $(shell awk '/^DIEAREA/ { print ($$7 - $$3) / 1000; exit }' $(1))

# The kit's metal fill at its batch distances left the core's Metal2 and
# Metal3 under 25% in 800 um windows (run D3)
FILL_DISTANCE_M2 = 0.6
FILL_DISTANCE_M3 = 0.6

# The kit's scripts write the time into every GDS they stream, so their
# outputs pass through gds_dates.py, which zeroes those dates alone
$(FLOW_BUILD_DIR)/$(GDS_SOURCE).gds: $(FLOW_BUILD_DIR)/$(GDS_SOURCE).def flow/gds_merge.py flow/kit_fill.py \
                                     flow/gds_dates.py
	mkdir -p $(FLOW_BUILD_DIR)/logs $(FLOW_BUILD_DIR)/tmp
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(call die_side,$<) -rd height=$(call die_side,$<) \
	  -rd output=$(abspath $(FLOW_BUILD_DIR)/sealring.gds) > $(FLOW_BUILD_DIR)/logs/gds_seal.log 2>&1
	python3 flow/gds_dates.py $(FLOW_BUILD_DIR)/sealring.gds $(FLOW_BUILD_DIR)/sealring.gds
	/usr/bin/time -f "%e s %M kB" -o $(FLOW_BUILD_DIR)/logs/gds_merge.time \
	  klayout -zz -r flow/gds_merge.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd def_file=$< -rd seal_file=$(FLOW_BUILD_DIR)/sealring.gds -rd top=$(DESIGN_NAME) \
	  -rd out_file=$(FLOW_BUILD_DIR)/$(GDS_SOURCE)_merged.gds > $(FLOW_BUILD_DIR)/logs/gds_merge.log 2>&1
	/usr/bin/time -f "%e s %M kB" -o $(FLOW_BUILD_DIR)/logs/gds_fill.time \
	  env $(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r flow/kit_fill.py \
	  -rd output_file=$(abspath $(FLOW_BUILD_DIR)/$(GDS_SOURCE)_filled.gds) -rd work_dir=$(abspath $(FLOW_BUILD_DIR)/tmp) \
	  -rd distance_m2=$(FILL_DISTANCE_M2) -rd distance_m3=$(FILL_DISTANCE_M3) \
	  $(abspath $(FLOW_BUILD_DIR)/$(GDS_SOURCE)_merged.gds) > $(FLOW_BUILD_DIR)/logs/gds_fill.log 2>&1
	python3 flow/gds_dates.py $(FLOW_BUILD_DIR)/$(GDS_SOURCE)_filled.gds $@

# Small picture of the routed layout for the documents
layout-image: $(FLOW_BUILD_DIR)/$(GDS_SOURCE).gds flow/gds_image.py
	klayout -zz -r flow/gds_image.py -rd in_file=$(FLOW_BUILD_DIR)/$(GDS_SOURCE)_merged.gds \
	  -rd layer_props=$(PLATFORM_DIR)/sg13g2.lyp -rd out_file=$(FLOW_BUILD_DIR)/layout.png -rd size=800

# ======================================================================
# Checks on the routed design
# ======================================================================

.PHONY: check-cts check-backend
CHECK_FINAL ?= $(FLOW_BUILD_DIR)/$(GDS_SOURCE).odb

# The clock checks on the tree before routing, from placement estimates
check-cts: $(FLOW_BUILD_DIR)/8_cts.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_clocks.tcl

check-backend: $(CHECK_FINAL) $(FLOW_BUILD_DIR)/$(GDS_SOURCE)_slow.spef
	CHECK_DB=$< $(OPENROAD) scripts/check_utilization.tcl
	CHECK_DB=$< $(OPENROAD) scripts/check_decap.tcl
	CHECK_DB=$< CHECK_SPEF=$(FLOW_BUILD_DIR)/$(GDS_SOURCE) $(OPENROAD) scripts/check_clocks.tcl

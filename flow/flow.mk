# ----------------------------------------------------------------------
# flow.mk  Synthesis and placement stages of mayfly_tsi
# ----------------------------------------------------------------------

include flow/config.mk

export FLOW_BUILD_DIR     ?= build/mayfly_tsi
export FLOW_SDC           ?= constraints/flow.sdc
# Core side for 53% utilization of the frozen RTL: cells and macros after
# global placement (1,147,797 um2 on a 1,465 um core) over 0.53 is
# 2,165,655 um2, a side of 1,471.6 um
export CORE_SIZE          ?= 1472
export PLACE_DENSITY      ?= 0.60
export SPARE_PITCH        ?= 120
# Repair aims past the flow's own estimate, which read 0.5 ns better than
# sign-off's extraction on the routed layout of run B04
export SETUP_SLACK_MARGIN ?= 0.30
ORFS_WORK_DIR             ?= build/orfs

ORFS     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
           WORK_HOME=$(abspath $(ORFS_WORK_DIR))
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
RUN_STAGE = mkdir -p $(FLOW_BUILD_DIR)/logs && \
            /usr/bin/time -f "%e s %M kB" -o $(FLOW_BUILD_DIR)/logs/$(1).time \
            $(OPENROAD) flow/$(1).tcl > $(FLOW_BUILD_DIR)/logs/$(1).log 2>&1 || \
            { tail -20 $(FLOW_BUILD_DIR)/logs/$(1).log; exit 1; }

SYNTH_NETLIST = $(FLOW_BUILD_DIR)/synth.v
ORFS_NETLIST  = $(ORFS_WORK_DIR)/results/ihp-sg13g2/mayfly_tsi/base/1_2_yosys.v

.PHONY: synth floorplan scan pdn global_place spares place flow-clean

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD_DIR)/2_floorplan.odb
scan: $(FLOW_BUILD_DIR)/3_scan.odb
pdn: $(FLOW_BUILD_DIR)/4_pdn.odb
global_place: $(FLOW_BUILD_DIR)/5_global_place.odb
spares: $(FLOW_BUILD_DIR)/6_spares.odb
place: $(FLOW_BUILD_DIR)/7_place.odb

# ORFS stops after Yosys; the project's stages take over from its netlist
# Stages depend on the content of their inputs, through stamps
STAMPS = $(FLOW_BUILD_DIR)/stamps
STAGE_INPUTS = flow/setup.tcl flow/config.mk flow/flow.mk $(wildcard constraints/*)

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.stamp: FORCE
	@scripts/stamp $@ $(VERILOG_FILES) $(SDC_FILE) flow/config.mk flow/synth_keep.tcl

$(STAMPS)/%.stamp: FORCE
	@scripts/stamp $@ flow/$*.tcl $(STAGE_INPUTS) $(STAMP_EXTRA_$*)

STAMP_EXTRA_floorplan = scripts/gen_pad_ring.py

# ORFS judges its own results by date and does not see the canonicalize
# hook, so a changed stamp clears them first
ORFS_SYNTH_RESULTS = $(ORFS_WORK_DIR)/results/ihp-sg13g2/mayfly_tsi/base

$(SYNTH_NETLIST): $(STAMPS)/synth.stamp
	rm -f $(ORFS_SYNTH_RESULTS)/1_*
	$(ORFS) synth
	mkdir -p $(FLOW_BUILD_DIR)
	cp $(ORFS_NETLIST) $@

$(FLOW_BUILD_DIR)/2_floorplan.odb: $(SYNTH_NETLIST) $(STAMPS)/floorplan.stamp
	$(call RUN_STAGE,floorplan)

$(FLOW_BUILD_DIR)/3_scan.odb: $(FLOW_BUILD_DIR)/2_floorplan.odb $(STAMPS)/scan.stamp
	$(call RUN_STAGE,scan)

$(FLOW_BUILD_DIR)/4_pdn.odb: $(FLOW_BUILD_DIR)/3_scan.odb $(STAMPS)/pdn.stamp
	$(call RUN_STAGE,pdn)

$(FLOW_BUILD_DIR)/5_global_place.odb: $(FLOW_BUILD_DIR)/4_pdn.odb $(STAMPS)/global_place.stamp
	$(call RUN_STAGE,global_place)

$(FLOW_BUILD_DIR)/6_spares.odb: $(FLOW_BUILD_DIR)/5_global_place.odb $(STAMPS)/spares.stamp
	$(call RUN_STAGE,spares)

$(FLOW_BUILD_DIR)/7_place.odb: $(FLOW_BUILD_DIR)/6_spares.odb $(STAMPS)/place.stamp
	$(call RUN_STAGE,place)

flow-clean:
	rm -rf $(FLOW_BUILD_DIR) $(ORFS_WORK_DIR)

# Restart at a stage, for example 'make from-global_place', keeping the
# databases before it
STAGES = 2_floorplan 3_scan 4_pdn 5_global_place 6_spares 7_place

from-%:
	@found=0; \
	for stage in $(STAGES); do \
	  case $$stage in *_$*) found=1 ;; esac; \
	  if [ $$found = 1 ]; then rm -f $(FLOW_BUILD_DIR)/$$stage.odb; fi; \
	done; \
	[ $$found = 1 ] || { echo "no stage $*"; exit 1; }
	$(MAKE) place

# ======================================================================
# Checks on the placed design
# ======================================================================

.PHONY: check-floorplan early-place

check-floorplan: $(FLOW_BUILD_DIR)/7_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

early-place: $(FLOW_BUILD_DIR)/7_place.odb
	signoff run signoff/mayfly_tsi.toml --early $< -j $(NUM_CORES)

# ----------------------------------------------------------------------
# Makefile  MAYFLY-TSI build, test and sign-off targets
# ----------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/mayfly_tsi.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: all lint bench function ci ci-checks check-strobe check-route-layers views signoff clean

all: bench

# ======================================================================
# Function
# ======================================================================

KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The core alone, since the kit's pad models have inout pins
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --top-module mayfly_core -y rtl \
	  $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	  $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v rtl/mayfly_core.sv

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/function

# ======================================================================
# Physical flow
# ======================================================================

include flow/flow.mk
include flow/dft.mk
include flow/backend.mk
include flow/eco.mk

# ======================================================================
# Continuous integration and sign-off
# ======================================================================

# Function, then the flow through placement with its floorplan and
# constraint checks
ci-checks:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-strobe
	$(SIGNOFF) --early build/mayfly_tsi/7_place.odb -j 4 --out build/signoff/ci-early

# The read-complete strobe that the alarm change after freeze needs
check-strobe: build/mayfly_tsi/synth.v
	python3 scripts/check_strobe_net.py $<

# Signal wiring on Metal1 to Metal5, in place of the routing check's
# count of the bond pads
check-route-layers: build/mayfly_tsi/$(GDS_SOURCE).def
	python3 scripts/check_route_layers.py $<

# Hand-off views beside the GDS: LEF, Liberty for each corner, netlist,
# SPEF and SDC, each corner in a session of its own
VIEW_DIR = build/mayfly_tsi/views
VIEW_SRC = build/mayfly_tsi/$(GDS_SOURCE)

views: $(VIEW_SRC).odb $(VIEW_SRC)_slow.spef $(VIEW_SRC).gds
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_SRC).odb \
	  VIEW_SPEF=$(VIEW_SRC)_$$corner.spef openroad -no_init -exit flow/views.tcl \
	  > build/mayfly_tsi/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(VIEW_SRC).gds $(VIEW_DIR)/mayfly_tsi.gds

# Every level from a clean checkout to GDS, the project's own checks, then
# the whole sign-off of the frozen layout and of the ECO after freeze. A
# failing check does not stop the ones after it, and fails the target.
signoff:
	$(MAKE) gds
	status=0; \
	$(MAKE) -k check-floorplan check-strobe check-backend check-route-layers || status=1; \
	$(MAKE) -k scan-sim reset-sim || status=1; \
	$(MAKE) mbist-sim MBIST_NETLIST=build/mayfly_tsi/$(GDS_SOURCE)_sim.v || status=1; \
	$(MAKE) views || status=1; \
	signoff run $(CONFIG) -j 8 || status=1; \
	$(MAKE) eco-lomf eco-lomf-bench || status=1; \
	signoff run signoff/mayfly_tsi_lomf.toml -j 8 || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/*

# ======================================================================
# ECO after freeze
# ======================================================================

include flow/eco_lomf.mk

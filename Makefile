# ----------------------------------------------------------------------
# Makefile  MAYFLY-TSI build, test and sign-off targets
# ----------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/mayfly_tsi.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: all lint bench function ci ci-checks check-route-layers check-tm2-space check-spares check-spare-access shift-power report-endpoints views signoff clean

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
include flow/eco_rehearsal.mk

# ======================================================================
# Continuous integration and sign-off
# ======================================================================

# Cores of the 15-core CI machine for each part of ci-checks
CI_FLOW_CORES     ?= 2
CI_FUNCTION_JOBS  ?= 2
CI_MUTANT_JOBS    ?= 11
CI_COMPARE_JOBS   ?= 2
CI_OUT            ?= build/signoff

# Function checks beside the flow through placement with its floorplan and
# constraint checks. The mutants run in a sign-off run of their own, since
# one run builds its benches one after another. Every part runs to its
# end, and any failure fails the target.
ci-checks:
	@mkdir -p $(CI_OUT)
	@failed=; \
	$(SIGNOFF) --only lock,design,bench,coverage -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/ci-function \
	  > $(CI_OUT)/ci-function.log 2>&1 & function_job=$$!; \
	$(SIGNOFF) --only mutants -j $(CI_MUTANT_JOBS) --out $(CI_OUT)/ci-mutants \
	  > $(CI_OUT)/ci-mutants.log 2>&1 & mutant_job=$$!; \
	$(MAKE) compare-1.0 COMPARE_JOBS=$(CI_COMPARE_JOBS) > $(CI_OUT)/ci-compare.log 2>&1 & compare_job=$$!; \
	trap 'kill $$function_job $$mutant_job $$compare_job 2>/dev/null' INT TERM; \
	python3 scripts/check_tm2_wide_space.py --self-test || failed="$$failed tm2-self-test"; \
	if $(MAKE) synth NUM_CORES=$(CI_FLOW_CORES); then \
	  if $(MAKE) place NUM_CORES=$(CI_FLOW_CORES); then \
	    $(MAKE) check-floorplan NUM_CORES=$(CI_FLOW_CORES) || failed="$$failed check-floorplan"; \
	    $(SIGNOFF) --early $(FLOW_BUILD_DIR)/7_place.odb -j $(CI_FLOW_CORES) --out $(CI_OUT)/ci-early \
	      || failed="$$failed early"; \
	  else \
	    failed="$$failed place"; \
	  fi; \
	else \
	  failed="$$failed synth"; \
	fi; \
	wait $$function_job || failed="$$failed function"; \
	cat $(CI_OUT)/ci-function.log; \
	wait $$mutant_job || failed="$$failed mutants"; \
	cat $(CI_OUT)/ci-mutants.log; \
	wait $$compare_job || failed="$$failed compare"; \
	tail -n 12 $(CI_OUT)/ci-compare.log; \
	if [ -n "$$failed" ]; then echo "ci-checks: FAIL in$$failed"; exit 1; fi; \
	echo "ci-checks: PASS"

# Signal wiring on Metal1 to Metal5, in place of the routing check's
# count of the bond pads
check-route-layers: build/mayfly_tsi/$(GDS_SOURCE).def
	python3 scripts/check_route_layers.py $<

# The kit's recommended TM2.bR on the signed-off GDS with shielding off:
# the kit's statement, which the sign-off's drc runs, is shielded and
# misses two wide lines side by side. Its self-test runs in CI
check-tm2-space: build/mayfly_tsi/$(GDS_SOURCE).gds
	python3 scripts/check_tm2_wide_space.py $< mayfly_tsi

# Spares left for the next metal-only change: their reach, share and
# places, then the free access to every unused output and the tie nets
SPARES_DB ?= build/mayfly_tsi/$(GDS_SOURCE).odb

check-spares: $(SPARES_DB)
	CHECK_DB=$< openroad -no_init -exit -threads 1 scripts/check_spares.tcl

check-spare-access: $(SPARES_DB)
	openroad -no_init -exit -threads 1 -python scripts/check_spare_access.py $<

# Ten worst setup and hold endpoints by class, and the port slacks, for
# each mode and corner of the repaired layout, each in a session of its own
ENDPOINT_DIR     ?= build/mayfly_tsi
ENDPOINT_STAGE   ?= $(GDS_SOURCE)
ENDPOINT_REPORTS = $(foreach m,func shift mbist,$(foreach c,slow fast,$(ENDPOINT_DIR)/reports/endpoints_$(m)_$(c).rpt))

report-endpoints: $(ENDPOINT_REPORTS)

$(ENDPOINT_DIR)/reports/endpoints_%.rpt: $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).odb $(ENDPOINT_DIR)/$(ENDPOINT_STAGE)_slow.spef scripts/report_endpoints.tcl
	mkdir -p $(@D)
	mode_corner=$*; CHECK_DB=$(ENDPOINT_DIR)/$(ENDPOINT_STAGE).odb CHECK_SPEF=$(ENDPOINT_DIR)/$(ENDPOINT_STAGE) \
	  REPORT_MODE=$${mode_corner%_*} REPORT_CORNER=$${mode_corner##*_} \
	  openroad -no_init -exit -threads 2 scripts/report_endpoints.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	! grep -E '^\[ERROR' $@.log || exit 1
	grep -E '^(setup|hold|ports|  )' $@.log > $@

# A routed level's simulation netlist, database and typical parasitics,
# for example SHIFT_POWER_DIR=build/eco_rehearsal SHIFT_POWER_STAGE=rehearsal
SHIFT_POWER_DIR     ?= $(FLOW_BUILD_DIR)
SHIFT_POWER_STAGE   ?= eco
SHIFT_POWER_OUT     ?= $(SHIFT_POWER_DIR)/shift_power
SHIFT_POWER_THREADS ?= 4
SHIFT_POWER_BASE     = $(SHIFT_POWER_DIR)/$(SHIFT_POWER_STAGE)

# The scan shift bench with its random pattern, dumped once the chains
# are full, then the typical corner's power from that dump
shift-power: $(SHIFT_POWER_BASE)_sim.v $(SHIFT_POWER_BASE).odb $(SHIFT_POWER_BASE)_typ.spef $(SCAN_CHAINS) \
             $(GATESIM_DIR)/sg13g2_stdcell_q.v
	mkdir -p $(SHIFT_POWER_OUT)
	tclsh scripts/gatesim/chain_checks.tcl $(SCAN_CHAINS) $(SHIFT_POWER_OUT)/scan_chains.svh
	$(IVERILOG) -I $(SHIFT_POWER_OUT) -o $(SHIFT_POWER_OUT)/shift_dump.vvp scripts/gatesim/scan_shift_tb.sv \
	  scripts/gatesim/shift_dump.sv $(SHIFT_POWER_BASE)_sim.v $(GATE_MODELS) $(SRAM_CORE) \
	  > $(SHIFT_POWER_OUT)/shift_dump_build.log 2>&1 || \
	  { grep -v "sorry: ifnone" $(SHIFT_POWER_OUT)/shift_dump_build.log; exit 1; }
	vvp -n $(SHIFT_POWER_OUT)/shift_dump.vvp +dump=$(SHIFT_POWER_OUT)/shift.vcd > $(SHIFT_POWER_OUT)/shift_dump.log
	grep -v "^VCD info" $(SHIFT_POWER_OUT)/shift_dump.log
	grep -q "^SHIFT DUMP PASS" $(SHIFT_POWER_OUT)/shift_dump.log
	POWER_DB=$(SHIFT_POWER_BASE).odb POWER_SPEF=$(SHIFT_POWER_BASE)_typ.spef POWER_VCD=$(SHIFT_POWER_OUT)/shift.vcd \
	  POWER_OUT=$(SHIFT_POWER_OUT) openroad -no_init -exit -threads $(SHIFT_POWER_THREADS) scripts/shift_power.tcl \
	  > $(SHIFT_POWER_OUT)/shift_power.log 2>&1 || \
	  { grep -v STA-1212 $(SHIFT_POWER_OUT)/shift_power.log | tail -20; exit 1; }
	grep -E "^(Nets annotated|Clock activity|shift power)" $(SHIFT_POWER_OUT)/shift_power.log

# Hand-off views come from the post-ECO layout (flow/handoff.mk)
views: handoff

# The release from a clean checkout: the layout, its sums, the ECO
# rehearsal on it, the project's checks, the gate-level simulations on the
# final netlist, then the whole sign-off, followed by the release bars
# while nothing is pending, and the hand-off views. The sign-off runs
# beside the rehearsal and the checks. A failing step does not stop the
# ones after it, and fails the target.
SIGNOFF_JOBS ?= 6
FINAL_SIM     = build/mayfly_tsi/$(GDS_SOURCE)_sim.v

signoff:
	$(MAKE) gds
	$(MAKE) base-sums
	mkdir -p build/signoff
	status=0; \
	release=$$(grep -qv '^ *$$' signoff/pending 2>/dev/null || echo yes); \
	{ $(SIGNOFF) -j $(SIGNOFF_JOBS) --record > build/signoff/mayfly_tsi.log 2>&1 && \
	  { [ -z "$$release" ] || $(SIGNOFF) -j $(SIGNOFF_JOBS) --release \
	      --out build/signoff/mayfly_tsi_release > build/signoff/mayfly_tsi_release.log 2>&1; }; } & level_job=$$!; \
	$(MAKE) eco-rehearsal || status=1; \
	$(MAKE) -k check-floorplan check-backend check-route-layers check-tm2-space check-spares \
	  check-spare-access || status=1; \
	$(MAKE) -k scan-sim reset-sim mbist-sim SCAN_NETLIST=$(FINAL_SIM) RESET_NETLIST=$(FINAL_SIM) \
	  MBIST_NETLIST=$(FINAL_SIM) || status=1; \
	$(MAKE) -j 3 report-endpoints || status=1; \
	$(MAKE) shift-power || status=1; \
	$(MAKE) compare-1.0 || status=1; \
	$(MAKE) layout-image || status=1; \
	wait $$level_job || status=1; \
	tail -n 12 build/signoff/mayfly_tsi*.log; \
	$(MAKE) handoff || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/*

# Lockstep comparison with release 1.0
include scripts/compare/compare.mk

# Hand-off views of the final layout
include flow/handoff.mk

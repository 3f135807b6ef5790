# ----------------------------------------------------------------------
# Makefile  MAYFLY-TSI build, test and sign-off targets
# ----------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/mayfly_tsi.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: all lint bench function ci ci-checks check-route-layers check-spares shift-power report-endpoints views signoff clean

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
include flow/eco_clear.mk

# ======================================================================
# Continuous integration and sign-off
# ======================================================================

# Cores of the 15-core CI machine for each part of ci-checks
CI_FLOW_CORES          ?= 2
CI_FUNCTION_JOBS       ?= 2
CI_MUTANT_JOBS         ?= 11
CI_COMPARE_JOBS        ?= 2
CI_CLEAR_BENCH_JOBS    ?= 1
CI_CLEAR_COVERAGE_JOBS ?= 2
CI_OUT                 ?= build/signoff

# Function checks beside the flow through placement with its floorplan and
# constraint checks. The mutants run in a sign-off run of their own, since
# one run builds its benches one after another, and so do the bench and
# the coverage of the alarm-clear level on its patched copy. Every part runs
# to its end, and any failure fails the target.
ci-checks:
	@mkdir -p $(CI_OUT)
	@failed=; clear_bench_job=; clear_coverage_job=; \
	$(SIGNOFF) --only lock,design,bench,coverage -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/ci-function \
	  > $(CI_OUT)/ci-function.log 2>&1 & function_job=$$!; \
	$(SIGNOFF) --only mutants -j $(CI_MUTANT_JOBS) --out $(CI_OUT)/ci-mutants \
	  > $(CI_OUT)/ci-mutants.log 2>&1 & mutant_job=$$!; \
	$(MAKE) compare-1.0 COMPARE_JOBS=$(CI_COMPARE_JOBS) > $(CI_OUT)/ci-compare.log 2>&1 & compare_job=$$!; \
	if $(MAKE) --no-print-directory eco-clear-src > $(CI_OUT)/ci-clear-source.log 2>&1; then \
	  signoff run $(CLEAR_CONFIG) --only lock,design,bench -j $(CI_CLEAR_BENCH_JOBS) --out $(CI_OUT)/ci-clear-bench \
	    > $(CI_OUT)/ci-clear-bench.log 2>&1 & clear_bench_job=$$!; \
	  signoff run $(CLEAR_CONFIG) --only coverage -j $(CI_CLEAR_COVERAGE_JOBS) --out $(CI_OUT)/ci-clear-coverage \
	    > $(CI_OUT)/ci-clear-coverage.log 2>&1 & clear_coverage_job=$$!; \
	else \
	  failed="$$failed clear-source"; \
	  cat $(CI_OUT)/ci-clear-source.log; \
	fi; \
	trap 'kill $$function_job $$mutant_job $$compare_job $$clear_bench_job $$clear_coverage_job 2>/dev/null' INT TERM; \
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
	if [ -n "$$clear_bench_job" ]; then \
	  wait $$clear_bench_job || failed="$$failed clear-bench"; \
	  cat $(CI_OUT)/ci-clear-bench.log; \
	  wait $$clear_coverage_job || failed="$$failed clear-coverage"; \
	  cat $(CI_OUT)/ci-clear-coverage.log; \
	fi; \
	if [ -n "$$failed" ]; then echo "ci-checks: FAIL in$$failed"; exit 1; fi; \
	echo "ci-checks: PASS"

# Signal wiring on Metal1 to Metal5, in place of the routing check's
# count of the bond pads
check-route-layers: build/mayfly_tsi/$(GDS_SOURCE).def
	python3 scripts/check_route_layers.py $<

# Spares left unused for the next metal-only change, on any routed level
# such as SPARES_DB=build/eco_clear/clear.odb
SPARES_DB ?= build/mayfly_tsi/$(GDS_SOURCE).odb

check-spares: $(SPARES_DB)
	CHECK_DB=$< openroad -no_init -exit -threads 1 scripts/check_spares.tcl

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
	grep -E '^(setup|hold|ports|  )' $@.log > $@

# A routed level's simulation netlist, database and typical parasitics,
# for example SHIFT_POWER_DIR=build/eco_clear SHIFT_POWER_STAGE=clear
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

# Release 1.2 from a clean checkout: release 1.1's layout, its recorded
# sums, the alarm-clear change on its spares, then the project's checks
# and the whole sign-off of both levels, each followed by the release
# bars while nothing is pending, and the hand-off views of the changed
# chip. The two levels' sign-off runs side by side with the checks. A
# failing check does not stop the ones after it, and fails the target.
SIGNOFF_JOBS ?= 6

signoff:
	$(MAKE) gds
	$(MAKE) eco-clear eco-clear-src
	mkdir -p build/signoff
	status=0; \
	release=$$(grep -qv '^ *$$' signoff/pending 2>/dev/null || echo yes); \
	level() { \
	  signoff run signoff/$$1.toml -j $(SIGNOFF_JOBS) --record > build/signoff/$$1.log 2>&1 && \
	  { [ -z "$$release" ] || signoff run signoff/$$1.toml -j $(SIGNOFF_JOBS) --release \
	      --out build/signoff/$$1_release > build/signoff/$$1_release.log 2>&1; }; \
	}; \
	level mayfly_tsi & base_level=$$!; \
	level mayfly_tsi_clear & clear_level=$$!; \
	$(MAKE) -k check-floorplan check-clear check-spares SPARES_DB=build/eco_clear/clear.odb || status=1; \
	$(MAKE) -k clear-sims || status=1; \
	$(MAKE) -k clear-endpoints || status=1; \
	$(MAKE) shift-power SHIFT_POWER_DIR=build/eco_clear SHIFT_POWER_STAGE=clear GATESIM_DIR=build/eco_clear/gatesim || status=1; \
	$(MAKE) compare-1.0 || status=1; \
	$(MAKE) eco-clear-compare || status=1; \
	$(MAKE) eco-clear-image || status=1; \
	wait $$base_level || status=1; \
	wait $$clear_level || status=1; \
	tail -n 12 build/signoff/mayfly_tsi*.log; \
	$(MAKE) handoff HANDOFF_SRC=build/eco_clear HANDOFF_STAGE=clear HANDOFF_CHAINS=build/mayfly_tsi/scan_chains.txt \
	  GATESIM_DIR=build/eco_clear/gatesim || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/*

# Lockstep comparison with release 1.0
include scripts/compare/compare.mk

# Hand-off views of the final layout
include flow/handoff.mk

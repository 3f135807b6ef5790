# ----------------------------------------------------------------------
# compare.mk  Lockstep comparison of the RTL with release 1.0
# ----------------------------------------------------------------------

COMPARE_MK      := $(lastword $(MAKEFILE_LIST))
COMPARE_OUT     ?= build/compare
COMPARE_RTL     ?= rtl
COMPARE_JOBS    ?= 4
COMPARE_SECONDS ?= 300
COMPARE_VFLAGS  ?=
COMPARE_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: compare-1.0 compare-build compare-runs compare-reference

# ======================================================================
# Sources
# ======================================================================

compare_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

COMPARE_DESIGN := $(patsubst rtl/%,$(COMPARE_RTL)/%,$(call compare_json," ".join(d["files"])))
COMPARE_BENCH  := $(call compare_json," ".join(d["bench"]["files"]))
COMPARE_PERIOD := $(call compare_json,d["clocks"][0]["period_ns"])
COMPARE_IDS    := $(shell seq 1 $(call compare_json,len(d["bench"]["plusargs"])))

COMPARE_MODELS := compare/kit_cells.sv \
                  $(COMPARE_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(COMPARE_KIT)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                  $(COMPARE_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
COMPARE_REF    := $(wildcard compare/reference/ref_*.sv) compare/reference/files.f

# ======================================================================
# Lockstep bench
# ======================================================================

# Every output of both tops must be among the compared ports
compare_outputs = sed -n 's/^ *output *wire *\(\[[0-9:]*\] *\)\{0,1\}\([a-z0-9_]*\).*/\2/p' $(1) | sort | tr '\n' ' '

# Built as the sign-off bench is, without --x-initial-edge: a reset held
# from time zero then has no edge, so a clock gate that is not open during
# reset leaves its flops unreset and shows as a mismatch.
$(COMPARE_OUT)/obj/bench: $(COMPARE_MODELS) $(COMPARE_DESIGN) $(COMPARE_REF) compare/lockstep.sv $(COMPARE_BENCH) $(COMPARE_MK)
	@mkdir -p $(COMPARE_OUT)
	@design="$$($(call compare_outputs,$(COMPARE_RTL)/mayfly_tsi.sv))"; \
	reference="$$($(call compare_outputs,compare/reference/ref_mayfly_tsi.sv))"; \
	compared="$$(sed -n 's/^ *compare_port("\([a-z0-9_]*\)".*/\1/p' compare/lockstep.sv | sort | tr '\n' ' ')"; \
	if [ -z "$$design" ] || [ "$$design" != "$$compared" ] || [ "$$reference" != "$$compared" ]; then \
	  echo "compare: outputs [$$design], reference [$$reference], compared [$$compared]"; exit 1; \
	fi
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DCLOCK_GATE_MODEL --x-initial unique --x-assign unique $(COMPARE_VFLAGS) \
	  --output-split 20000 --output-split-cfuncs 2000 -j $(COMPARE_JOBS) \
	  --Mdir $(COMPARE_OUT)/obj --top-module mayfly_tb -o bench \
	  $(COMPARE_MODELS) $(COMPARE_DESIGN) -F compare/reference/files.f compare/lockstep.sv \
	  $(COMPARE_BENCH) > $(COMPARE_OUT)/build.log 2>&1 || { tail -30 $(COMPARE_OUT)/build.log; exit 1; }

compare-build: $(COMPARE_OUT)/obj/bench

# ======================================================================
# Runs
# ======================================================================

# Runs are numbered in the order of design.json's plusargs, since a run's
# own name holds '=' and make would read it as an assignment
$(COMPARE_OUT)/runs/%.log: $(COMPARE_OUT)/obj/bench
	@mkdir -p $(@D)
	@bash scripts/compare/run_bench.sh $< $@ $(COMPARE_SECONDS) \
	  $$(python3 -c 'import json, sys; print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1]) - 1])' $*) \
	  +period_ns=$(COMPARE_PERIOD)

compare-runs: $(foreach id,$(COMPARE_IDS),$(COMPARE_OUT)/runs/$(id).log)

# Every run starts afresh, and all of them run to their end before the
# verdict
compare-1.0: compare-build
	@rm -rf $(COMPARE_OUT)/runs
	@$(MAKE) --no-print-directory -f $(COMPARE_MK) -k -j $(COMPARE_JOBS) compare-runs \
	  COMPARE_OUT=$(COMPARE_OUT) COMPARE_RTL=$(COMPARE_RTL) > /dev/null 2>&1; \
	for id in $(COMPARE_IDS); do \
	  cat $(COMPARE_OUT)/runs/$$id.log.result 2>/dev/null || echo "FAIL  run $$id has no result"; \
	done; \
	passed=$$(cat $(COMPARE_OUT)/runs/*.result 2>/dev/null | grep -c '^PASS'); \
	echo "compare-1.0: $$passed of $(words $(COMPARE_IDS)) runs passed"; \
	[ "$$passed" -eq $(words $(COMPARE_IDS)) ]

# The committed reference from the release commit, and its check against
# the main line that first carried the alarm change
compare-reference:
	python3 scripts/compare/make_reference.py --out compare/reference
	python3 scripts/compare/make_reference.py --out compare/reference --check 1c7546b

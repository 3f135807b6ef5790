# ----------------------------------------------------------------------
# Makefile  MAYFLY-TSI build, test and sign-off targets
# ----------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/mayfly_tsi.toml
SIGNOFF := signoff run $(CONFIG)

.PHONY: all lint bench function early ci signoff model clean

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

# ======================================================================
# Continuous integration and sign-off
# ======================================================================

ci:
	bash .ci/run

clean:
	rm -rf build/*

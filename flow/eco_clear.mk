# ----------------------------------------------------------------------
# eco_clear.mk  Alarm-clear events as a metal-only change on 1.1
# ----------------------------------------------------------------------

CLEAR_DIR     = build/eco_clear
CLEAR_SRC     = $(CLEAR_DIR)/src
CLEAR_PATCH   = eco/alarm_clear.patch
CLEAR_CONFIG  = signoff/mayfly_tsi_clear.toml
CLEAR_THREADS ?= 6

# The synthesis and GDS stages run again in this folder, where only the
# frozen flow's rules apply
ifneq ($(FLOW_BUILD_DIR),$(CLEAR_DIR))

.PHONY: eco-clear-src eco-clear-bench eco-clear-function eco-clear-compare

# ======================================================================
# Patched copy of the sources
# ======================================================================

# The main line keeps release 1.1's sources, and the patch goes to a copy
CLEAR_INPUTS = $(CLEAR_PATCH) design.json flow/config.mk \
               $(wildcard rtl/*.sv tb/*.sv model/*.sv constraints/* doc/*.rst compare/*.sv compare/reference/*)

eco-clear-src: $(CLEAR_DIR)/design.json

$(CLEAR_SRC)/.patched: $(CLEAR_INPUTS)
	rm -rf $(CLEAR_SRC)
	mkdir -p $(CLEAR_SRC)
	rsync -a --exclude /build --exclude /.git --exclude /runs ./ $(CLEAR_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(CLEAR_SRC) < $(CLEAR_PATCH)
	touch $@

# Sign-off reads every path of the design from the project's root
$(CLEAR_DIR)/design.json: $(CLEAR_SRC)/.patched
	sed -E 's#"((rtl|tb|model|doc|flow|constraints)/[^"]*)"#"$(CLEAR_SRC)/\1"#g' $(CLEAR_SRC)/design.json > $@

eco-clear-bench: $(CLEAR_DIR)/design.json
	signoff run $(CLEAR_CONFIG) --only lock,design,bench -j $(CLEAR_THREADS) --out $(CLEAR_DIR)/signoff-bench

eco-clear-function: $(CLEAR_DIR)/design.json
	signoff run $(CLEAR_CONFIG) --only lock,design,bench,coverage,mutants -j $(CLEAR_THREADS) \
	  --out $(CLEAR_DIR)/signoff-function

# Lockstep comparison with release 1.0's RTL and the same change. It runs
# inside the copy, so that the patched design.json, bench and reference
# are the ones compared, the new run included.
CLEAR_COMPARE_JOBS ?= 4

eco-clear-compare: $(CLEAR_DIR)/design.json
	$(MAKE) --no-print-directory -C $(CLEAR_SRC) -f scripts/compare/compare.mk compare-1.0 \
	  COMPARE_OUT=$(abspath $(CLEAR_DIR))/compare COMPARE_JOBS=$(CLEAR_COMPARE_JOBS)

endif

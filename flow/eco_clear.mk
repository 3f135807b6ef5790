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

BASE_DIR    = build/mayfly_tsi
BASE_SUMS   = flow/release_1_1.sha256
CLEAR_STAMP = $(CLEAR_DIR)/stamps

.PHONY: eco-clear eco-clear-src eco-clear-synth eco-clear-base eco-clear-route eco-clear-gds \
        check-base-xor check-clear clear-sims clear-endpoints eco-clear-image eco-clear-bench eco-clear-function eco-clear-compare

eco-clear: eco-clear-synth check-base-xor $(CLEAR_DIR)/clear_sim.v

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

# ======================================================================
# Netlist of the patched RTL
# ======================================================================

# The flow's own synthesis, with a work folder of its own
CLEAR_RTL = $(addprefix $(CLEAR_SRC)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

eco-clear-synth: $(CLEAR_SRC)/.patched
	$(MAKE) synth FLOW_BUILD_DIR=$(CLEAR_DIR) ORFS_WORK_DIR=$(CLEAR_DIR)/orfs VERILOG_FILES="$(CLEAR_RTL)" \
	  NUM_CORES=$(CLEAR_THREADS)

# ======================================================================
# Base: release 1.1's layout, as recorded
# ======================================================================

# The base's database and merged GDS must equal the recorded build's, byte
# for byte, before the change starts. Global routing's database is left
# out, since its bytes differ between builds although every later stage
# repeats (runs G02 and V11).
eco-clear-base: $(CLEAR_DIR)/base.checked

$(CLEAR_STAMP)/base.stamp: $(BASE_DIR)/eco.odb $(BASE_DIR)/$(GDS_SOURCE).gds FORCE
	@scripts/stamp $@ $(BASE_DIR)/eco.odb $(BASE_DIR)/eco_merged.gds $(BASE_SUMS)

$(CLEAR_DIR)/base.checked: $(CLEAR_STAMP)/base.stamp
	@mkdir -p $(CLEAR_DIR)/logs
	@sha256sum --check --strict $(BASE_SUMS) | tee $(CLEAR_DIR)/logs/base_sums.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then \
	  echo "eco-clear: the base is not release 1.1's recorded layout, so the change does not start"; exit 1; \
	fi
	touch $@

# ======================================================================
# Spare cells rewired on the base
# ======================================================================

$(CLEAR_STAMP)/route.stamp: FORCE
	@scripts/stamp $@ flow/eco_metal.tcl $(CLEAR_CHANGE) flow/setup.tcl flow/route_report.tcl \
	  flow/extract_corners.tcl flow/whole_nets.tcl flow/wire_order.py flow/eco_wires.py \
	  scripts/wire_types.tcl scripts/check_eco_nets.py flow/eco_route_held.py

CLEAR_CHANGE = eco/alarm_clear.tcl

eco-clear-route: $(CLEAR_DIR)/clear.odb

$(CLEAR_DIR)/clear.odb: $(CLEAR_DIR)/base.checked $(CLEAR_STAMP)/route.stamp
	mkdir -p $(CLEAR_DIR)/logs
	FLOW_BUILD_DIR=$(CLEAR_DIR) ECO_INPUT=$(BASE_DIR)/eco.odb ECO_CHANGE=$(CLEAR_CHANGE) ECO_OUTPUT=clear \
	  NUM_CORES=$(CLEAR_THREADS) ROUTE_THREADS=$(CLEAR_THREADS) \
	  /usr/bin/time -f "%e s %M kB" -o $(CLEAR_DIR)/logs/eco_clear.time \
	  openroad -no_init -exit -threads $(CLEAR_THREADS) flow/eco_metal.tcl > $(CLEAR_DIR)/logs/eco_clear.log 2>&1 || \
	  { rm -f $@; tail -20 $(CLEAR_DIR)/logs/eco_clear.log; exit 1; }
	python3 flow/eco_wires.py $(CLEAR_DIR)/clear.def $(CLEAR_DIR)/reports/clear_nets.txt Metal4 \
	  | tee $(CLEAR_DIR)/logs/eco_wires.log; [ $${PIPESTATUS[0]} -eq 0 ] || { rm -f $@; exit 1; }
	python3 scripts/check_eco_nets.py $(BASE_DIR)/eco.def $(CLEAR_DIR)/clear.def $(CLEAR_DIR)/reports/clear_nets.txt \
	  $(CLEAR_DIR)/reports/clear_released.txt \
	  | tee $(CLEAR_DIR)/logs/check_eco_nets.log; [ $${PIPESTATUS[0]} -eq 0 ] || { rm -f $@; exit 1; }
	openroad -no_init -exit -threads $(CLEAR_THREADS) -python flow/wire_order.py $@ $@.ordered \
	  > $(CLEAR_DIR)/logs/wire_order.log 2>&1 || { cat $(CLEAR_DIR)/logs/wire_order.log; rm -f $@; exit 1; }
	mv $@.ordered $@

$(CLEAR_DIR)/clear.def $(CLEAR_DIR)/clear.v $(CLEAR_DIR)/clear_pg.v $(CLEAR_DIR)/clear_slow.spef \
$(CLEAR_DIR)/clear_typ.spef $(CLEAR_DIR)/clear_fast.spef: $(CLEAR_DIR)/clear.odb
	test -f $@

# The base's GDS rule, run on this folder
eco-clear-gds: $(CLEAR_DIR)/clear.gds

$(CLEAR_DIR)/clear.gds: $(CLEAR_DIR)/clear.def
	$(MAKE) $@ FLOW_BUILD_DIR=$(CLEAR_DIR) GDS_SOURCE=clear

$(CLEAR_DIR)/clear_sim.v: $(CLEAR_DIR)/clear.odb
	$(MAKE) $@ FLOW_BUILD_DIR=$(CLEAR_DIR)

# ======================================================================
# Base layers against release 1.1's GDS
# ======================================================================

check-base-xor: $(CLEAR_DIR)/logs/check_base_xor.log

$(CLEAR_DIR)/logs/check_base_xor.log: $(BASE_DIR)/$(GDS_SOURCE).gds $(CLEAR_DIR)/clear.gds scripts/check_base_xor.py
	klayout -zz -r scripts/check_base_xor.py -rd frozen=$(BASE_DIR)/$(GDS_SOURCE).gds -rd eco=$(CLEAR_DIR)/clear.gds \
	  > $@.part; status=$$?; cat $@.part; [ $$status -eq 0 ] || exit 1
	mv $@.part $@

# ======================================================================
# Project checks on the ECO's database and netlist
# ======================================================================

CLEAR_DB   = $(CLEAR_DIR)/clear
CLEAR_OPENROAD = openroad -no_init -exit -threads $(CLEAR_THREADS)

check-clear: $(CLEAR_DB).odb $(CLEAR_DB)_slow.spef
	CHECK_DB=$(CLEAR_DB).odb $(CLEAR_OPENROAD) scripts/check_utilization.tcl
	CHECK_DB=$(CLEAR_DB).odb $(CLEAR_OPENROAD) scripts/check_decap.tcl
	CHECK_DB=$(CLEAR_DB).odb CHECK_SPEF=$(CLEAR_DB) $(CLEAR_OPENROAD) scripts/check_clocks.tcl
	python3 scripts/check_route_layers.py $(CLEAR_DB).def

# Scan shift, reset and MBIST on the ECO's netlist
clear-sims: $(CLEAR_DB)_sim.v $(BASE_DIR)/scan_chains.txt
	status=0; \
	$(MAKE) -k scan-sim reset-sim mbist-sim GATESIM_DIR=$(CLEAR_DIR)/gatesim SCAN_CHAINS=$(BASE_DIR)/scan_chains.txt \
	  SCAN_NETLIST=$(CLEAR_DB)_sim.v MBIST_NETLIST=$(CLEAR_DB)_sim.v RESET_NETLIST=$(CLEAR_DB)_sim.v || status=1; \
	exit $$status

clear-endpoints: $(CLEAR_DB).odb $(CLEAR_DB)_slow.spef
	$(MAKE) -j 3 report-endpoints ENDPOINT_DIR=$(CLEAR_DIR) ENDPOINT_STAGE=clear

# Pictures of the changed chip: the whole die, and the edited wiring
# against the base around the alarm registers
CLEAR_IMAGE_BOX ?= 1290,1300,1490,1500

eco-clear-image: $(CLEAR_DIR)/clear.gds flow/eco_image.py
	$(MAKE) layout-image FLOW_BUILD_DIR=$(CLEAR_DIR) GDS_SOURCE=clear
	klayout -zz -r flow/eco_image.py -rd base=$(BASE_DIR)/eco_merged.gds -rd eco=$(CLEAR_DIR)/clear_merged.gds \
	  -rd box=$(CLEAR_IMAGE_BOX) -rd out_file=$(CLEAR_DIR)/layout_edit.png -rd size=600

# Lockstep comparison with release 1.0's RTL and the same change. It runs
# inside the copy, so that the patched design.json, bench and reference
# are the ones compared, the new run included.
CLEAR_COMPARE_JOBS ?= 4

eco-clear-compare: $(CLEAR_DIR)/design.json
	$(MAKE) --no-print-directory -C $(CLEAR_SRC) -f scripts/compare/compare.mk compare-1.0 \
	  COMPARE_OUT=$(abspath $(CLEAR_DIR))/compare COMPARE_JOBS=$(CLEAR_COMPARE_JOBS)

endif

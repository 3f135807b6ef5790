# ----------------------------------------------------------------------
# handoff.mk  Hand-off views of the final layout
# ----------------------------------------------------------------------

HANDOFF_SRC     ?= $(FLOW_BUILD_DIR)
HANDOFF_STAGE   ?= $(GDS_SOURCE)
HANDOFF_DIR     ?= $(HANDOFF_SRC)/views
HANDOFF_DB       = $(HANDOFF_SRC)/$(HANDOFF_STAGE).odb
HANDOFF_CORNERS  = slow typ fast
HANDOFF_MODES    = func shift mbist
HANDOFF_CHAINS  ?= $(FLOW_BUILD_DIR)/scan_chains.txt

PINOUT_DOC  ?= doc/pinout.rst
PINOUT_LEFS  = $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(IO_DIR)/lef/sg13g2_io.lef

HANDOFF_VIEWS = $(HANDOFF_DIR)/mayfly_tsi.gds \
                $(HANDOFF_DIR)/mayfly_tsi.lef \
                $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mayfly_tsi_$(c).lib) \
                $(HANDOFF_DIR)/mayfly_tsi.v \
                $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mayfly_tsi_$(c).spef) \
                $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/mayfly_tsi_$(m).sdc) \
                $(HANDOFF_DIR)/mayfly_tsi.odb \
                $(HANDOFF_DIR)/mayfly_tsi.def \
                $(HANDOFF_DIR)/pinout.rst
HANDOFF_LOGS  = scan_shift.log mbist.log mbist_stuck.log

.PHONY: handoff handoff-views pinout

# ======================================================================
# Hand-off
# ======================================================================

# Views and the committed pinout first, then the test simulations on the
# final netlist by the rules of dft.mk
handoff: handoff-views
	diff -u $(PINOUT_DOC) $(HANDOFF_DIR)/pinout.rst || \
	  { echo "$(PINOUT_DOC) differs from the final layout; make pinout writes it again"; exit 1; }
	$(MAKE) scan-sim mbist-sim SCAN_CHAINS=$(HANDOFF_CHAINS) \
	  SCAN_NETLIST=$(HANDOFF_SRC)/$(HANDOFF_STAGE)_sim.v MBIST_NETLIST=$(HANDOFF_SRC)/$(HANDOFF_STAGE)_sim.v
	cp $(addprefix $(HANDOFF_SRC)/gatesim/,$(HANDOFF_LOGS)) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) $(HANDOFF_LOGS) > SHA256SUMS
	cat $(HANDOFF_DIR)/SHA256SUMS

handoff-views: $(HANDOFF_VIEWS)

# ======================================================================
# Final database, its layout and its extracted parasitics
# ======================================================================

$(HANDOFF_DIR)/mayfly_tsi.gds: $(HANDOFF_SRC)/$(HANDOFF_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/mayfly_tsi.odb: $(HANDOFF_DB)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/mayfly_tsi.def: $(HANDOFF_SRC)/$(HANDOFF_STAGE).def
	mkdir -p $(@D)
	cp $< $@

# ======================================================================
# Timing views and constraints
# ======================================================================

VIEW_SESSION = VIEW_DIR=$(HANDOFF_DIR) VIEW_DB=$(HANDOFF_DB) openroad -no_init -exit -threads 1 flow/views.tcl
VIEW_INPUTS  = $(HANDOFF_DB) flow/views.tcl flow/handoff.mk $(wildcard constraints/*)

# One session for each corner; the typical one also writes the abstract,
# the netlist and the functional constraints
$(HANDOFF_DIR)/mayfly_tsi_%.lib: $(HANDOFF_SRC)/$(HANDOFF_STAGE)_%.spef $(VIEW_INPUTS)
	mkdir -p $(HANDOFF_SRC)/logs
	VIEW_CORNER=$* VIEW_SPEF=$< $(VIEW_SESSION) > $(HANDOFF_SRC)/logs/handoff_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_SRC)/logs/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/mayfly_tsi_%.spef: $(HANDOFF_DIR)/mayfly_tsi_%.lib
	test -f $@

$(HANDOFF_DIR)/mayfly_tsi.lef $(HANDOFF_DIR)/mayfly_tsi.v $(HANDOFF_DIR)/mayfly_tsi_func.sdc: $(HANDOFF_DIR)/mayfly_tsi_typ.lib
	test -f $@

# The test modes need no parasitics
$(HANDOFF_DIR)/mayfly_tsi_shift.sdc $(HANDOFF_DIR)/mayfly_tsi_mbist.sdc: $(HANDOFF_DIR)/mayfly_tsi_%.sdc: $(VIEW_INPUTS)
	mkdir -p $(HANDOFF_SRC)/logs
	VIEW_MODE=$* $(VIEW_SESSION) > $(HANDOFF_SRC)/logs/handoff_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_SRC)/logs/handoff_$*.log; exit 1; }

# ======================================================================
# Pinout
# ======================================================================

$(HANDOFF_DIR)/pinout.rst: $(HANDOFF_SRC)/$(HANDOFF_STAGE).def scripts/gen_pinout.py
	mkdir -p $(@D)
	python3 scripts/gen_pinout.py $< $(PINOUT_LEFS) --output $@

# The document is committed, so it is written again only on request
pinout: $(HANDOFF_SRC)/$(HANDOFF_STAGE).def scripts/gen_pinout.py
	python3 scripts/gen_pinout.py $< $(PINOUT_LEFS) --output $(PINOUT_DOC)

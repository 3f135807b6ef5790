# ----------------------------------------------------------------------
# eco.mk  Repair ECO rounds on the routed database
# ----------------------------------------------------------------------

STAMP_EXTRA_eco     = flow/route_report.tcl flow/eco.mk flow/wire_order.py flow/eco_sizing.tcl flow/hold_cells.tcl flow/clock_trim.tcl flow/gate_trim.tcl
STAMP_EXTRA_extract = flow/route_report.tcl flow/eco.mk flow/extract_corners.tcl

export ECO_SETUP_MARGIN ?= 0.05

# ======================================================================
# ECO on the routed database
# ======================================================================

# Three repair rounds, each on parasitics extracted from its input in a
# session of its own: functional, then hold in scan shift, then functional
# again. Each round sees the nets that the one before it added.

eco: $(FLOW_BUILD_DIR)/eco.odb

run_as = mkdir -p $(FLOW_BUILD_DIR)/logs && \
         $(3) /usr/bin/time -f "%e s %M kB" -o $(FLOW_BUILD_DIR)/logs/$(2).time \
         $(OPENROAD) flow/$(1).tcl > $(FLOW_BUILD_DIR)/logs/$(2).log 2>&1 || \
         { tail -20 $(FLOW_BUILD_DIR)/logs/$(2).log; exit 1; }

# OpenROAD's wire ordering, which extraction runs first, split one whole
# eight-pin tie net into two trees in runs B04, B07 and B08 (run R01).
# Each round's database is checked, and a split net is stored again with
# its paths reversed, its shapes unchanged.
wire_order = $(OPENROAD) -python flow/wire_order.py $(1) $(1).ordered \
               > $(FLOW_BUILD_DIR)/logs/wire_order_$(notdir $(basename $(1))).log 2>&1 || \
             { cat $(FLOW_BUILD_DIR)/logs/wire_order_$(notdir $(basename $(1))).log; rm -f $(1); exit 1; }; \
             mv $(1).ordered $(1)

$(FLOW_BUILD_DIR)/final_slow.spef $(FLOW_BUILD_DIR)/final_fast.spef $(FLOW_BUILD_DIR)/final_typ.spef: $(FLOW_BUILD_DIR)/final.odb
	test -f $@

$(FLOW_BUILD_DIR)/%_slow.spef: $(FLOW_BUILD_DIR)/%.odb $(STAMPS)/extract.stamp
	$(call run_as,extract,extract_$*,EXTRACT_INPUT=$*)

$(FLOW_BUILD_DIR)/%_fast.spef $(FLOW_BUILD_DIR)/%_typ.spef: $(FLOW_BUILD_DIR)/%_slow.spef
	test -f $@

$(FLOW_BUILD_DIR)/eco1.odb: $(FLOW_BUILD_DIR)/final.odb $(FLOW_BUILD_DIR)/final_slow.spef $(STAMPS)/eco.stamp
	$(call run_as,eco,eco1,ECO_MODE=func ECO_INPUT=final ECO_OUTPUT=eco1)
	$(call wire_order,$@)

$(FLOW_BUILD_DIR)/eco2.odb: $(FLOW_BUILD_DIR)/eco1.odb $(FLOW_BUILD_DIR)/eco1_slow.spef $(STAMPS)/eco.stamp
	$(call run_as,eco,eco2,ECO_MODE=shift ECO_INPUT=eco1 ECO_OUTPUT=eco2)
	$(call wire_order,$@)

$(FLOW_BUILD_DIR)/eco.odb: $(FLOW_BUILD_DIR)/eco2.odb $(FLOW_BUILD_DIR)/eco2_slow.spef $(STAMPS)/eco.stamp
	$(call run_as,eco,eco,ECO_MODE=func ECO_INPUT=eco2 ECO_OUTPUT=eco)
	$(call wire_order,$@)

$(FLOW_BUILD_DIR)/eco.def $(FLOW_BUILD_DIR)/eco.v $(FLOW_BUILD_DIR)/eco_pg.v: $(FLOW_BUILD_DIR)/eco.odb
	test -f $@

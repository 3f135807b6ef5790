# ----------------------------------------------------------------------
# eco_rehearsal.mk  Metal-only change rehearsed on the final layout
# ----------------------------------------------------------------------

REHEARSAL_DIR     = build/eco_rehearsal
REHEARSAL_BASE   ?= build/mayfly_tsi
REHEARSAL_SUMS    = $(REHEARSAL_BASE)/base.sha256
REHEARSAL_CHANGE  = eco/rehearsal.tcl
REHEARSAL_THREADS ?= 6

# The GDS stage runs again in this folder, where only the base flow's
# rules apply
ifneq ($(FLOW_BUILD_DIR),$(REHEARSAL_DIR))

REHEARSAL_STAMP  = $(REHEARSAL_DIR)/stamps
REHEARSAL_LOGS   = $(REHEARSAL_DIR)/logs
REHEARSAL_REPORT = $(REHEARSAL_DIR)/reports/rehearsal
REHEARSAL_TIME   = /usr/bin/time -f "%e s %M kB" -o

.PHONY: base-sums eco-rehearsal eco-rehearsal-base eco-rehearsal-route eco-rehearsal-gds

# ======================================================================
# Base sums
# ======================================================================

# Full SHA-256 of the final database and merged GDS, recorded once the
# layout is built. Global routing's database is not recorded, because its
# bytes differ between builds although every later stage repeats (runs
# G02 and V11).
base-sums: $(REHEARSAL_BASE)/eco.odb $(REHEARSAL_BASE)/$(GDS_SOURCE).gds
	sha256sum $(REHEARSAL_BASE)/eco.odb $(REHEARSAL_BASE)/eco_merged.gds > $(REHEARSAL_SUMS).part
	mv $(REHEARSAL_SUMS).part $(REHEARSAL_SUMS)
	cat $(REHEARSAL_SUMS)

eco-rehearsal-base: $(REHEARSAL_DIR)/base.checked

$(REHEARSAL_STAMP)/base.stamp: FORCE
	@test -f $(REHEARSAL_SUMS) || { echo "eco-rehearsal: no base sums in $(REHEARSAL_SUMS), 'make base-sums' records them"; exit 1; }
	@scripts/stamp $@ $(REHEARSAL_BASE)/eco.odb $(REHEARSAL_BASE)/eco_merged.gds $(REHEARSAL_SUMS)

# The sums must name this base's two files, so that a list recorded from
# another build cannot pass
$(REHEARSAL_DIR)/base.checked: $(REHEARSAL_STAMP)/base.stamp
	@mkdir -p $(REHEARSAL_LOGS)
	@rm -f $@
	@listed=$$(awk '{ sub(/^\*/, "", $$2); printf "%s ", $$2 }' $(REHEARSAL_SUMS)); \
	if [ "$$listed" != "$(REHEARSAL_BASE)/eco.odb $(REHEARSAL_BASE)/eco_merged.gds " ]; then \
	  echo "eco-rehearsal: $(REHEARSAL_SUMS) lists $${listed% }, not this base's eco.odb and eco_merged.gds"; exit 1; \
	fi
	@sha256sum --check --strict $(REHEARSAL_SUMS) 2>&1 | tee $(REHEARSAL_LOGS)/base_sums.log; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then \
	  echo "eco-rehearsal: the base differs from its recorded sums, so the change does not start"; exit 1; \
	fi
	@touch $@

# ======================================================================
# Change on the base
# ======================================================================

$(REHEARSAL_STAMP)/route.stamp: FORCE
	@scripts/stamp $@ flow/eco_metal.tcl $(REHEARSAL_CHANGE) flow/eco_route_held.py flow/setup.tcl \
	  flow/route_report.tcl flow/extract_corners.tcl flow/whole_nets.tcl flow/wire_order.py flow/eco_wires.py \
	  scripts/wire_types.tcl scripts/check_eco_nets.py $(REHEARSAL_BASE)/eco.def

eco-rehearsal-route: $(REHEARSAL_DIR)/rehearsal.odb

# A failed change shows the blockages lifted and the nets released, as
# far as its log has them
$(REHEARSAL_DIR)/rehearsal.odb: $(REHEARSAL_DIR)/base.checked $(REHEARSAL_STAMP)/route.stamp
	mkdir -p $(REHEARSAL_LOGS)
	rm -f $(REHEARSAL_REPORT)_released.txt $(REHEARSAL_REPORT)_unblocked.txt
	FLOW_BUILD_DIR=$(REHEARSAL_DIR) ECO_INPUT=$(REHEARSAL_BASE)/eco.odb ECO_CHANGE=$(REHEARSAL_CHANGE) \
	  ECO_OUTPUT=rehearsal NUM_CORES=$(REHEARSAL_THREADS) ROUTE_THREADS=$(REHEARSAL_THREADS) \
	  $(REHEARSAL_TIME) $(REHEARSAL_LOGS)/eco_rehearsal.time \
	  openroad -no_init -exit -threads $(REHEARSAL_THREADS) flow/eco_metal.tcl > $(REHEARSAL_LOGS)/eco_rehearsal.log 2>&1 || \
	  { rm -f $@; tail -20 $(REHEARSAL_LOGS)/eco_rehearsal.log; \
	    grep -sE "^(Spare output blockages|Released )" $(REHEARSAL_LOGS)/eco_rehearsal.log; exit 1; }
	grep -E "^(Groups with|Group |Spare output blockages|Nets held|Nets released|Cells unchanged|Rerouted nets whole)" \
	  $(REHEARSAL_LOGS)/eco_rehearsal.log || true
	python3 flow/eco_wires.py $(REHEARSAL_DIR)/rehearsal.def $(REHEARSAL_REPORT)_nets.txt Metal4 \
	  | tee $(REHEARSAL_LOGS)/eco_wires.log; [ $${PIPESTATUS[0]} -eq 0 ] || { rm -f $@; exit 1; }
	$(REHEARSAL_TIME) $(REHEARSAL_LOGS)/check_eco_nets.time \
	  python3 scripts/check_eco_nets.py $(REHEARSAL_BASE)/eco.def $(REHEARSAL_DIR)/rehearsal.def \
	  $(REHEARSAL_REPORT)_nets.txt $(REHEARSAL_REPORT)_released.txt \
	  | tee $(REHEARSAL_LOGS)/check_eco_nets.log; [ $${PIPESTATUS[0]} -eq 0 ] || { rm -f $@; exit 1; }
	openroad -no_init -exit -threads $(REHEARSAL_THREADS) -python flow/wire_order.py $@ $@.ordered \
	  > $(REHEARSAL_LOGS)/wire_order.log 2>&1 || { cat $(REHEARSAL_LOGS)/wire_order.log; rm -f $@; exit 1; }
	mv $@.ordered $@

$(REHEARSAL_DIR)/rehearsal.def: $(REHEARSAL_DIR)/rehearsal.odb
	test -f $@

# Every new pin must have had its blockage, and no base net may lie over
# one, or the base did not keep the spares' outputs free
$(REHEARSAL_LOGS)/access.log: $(REHEARSAL_DIR)/rehearsal.odb
	@for list in $(REHEARSAL_REPORT)_released.txt $(REHEARSAL_REPORT)_unblocked.txt; do \
	  test -f $$list || { echo "eco-rehearsal: $$list is missing"; exit 1; }; \
	done
	@released=$$(grep -c . $(REHEARSAL_REPORT)_released.txt); \
	unblocked=$$(grep -c . $(REHEARSAL_REPORT)_unblocked.txt); \
	echo "eco-rehearsal: $$released nets released over new pins, $$unblocked new pins without a blockage" > $@.part; \
	sed 's/^/  released  /' $(REHEARSAL_REPORT)_released.txt >> $@.part; \
	sed 's/^/  unblocked /' $(REHEARSAL_REPORT)_unblocked.txt >> $@.part; \
	cat $@.part; \
	[ $$released -eq 0 ] && [ $$unblocked -eq 0 ] || exit 1
	@mv $@.part $@

# ======================================================================
# GDS and base layers
# ======================================================================

$(REHEARSAL_STAMP)/gds.stamp: FORCE
	@scripts/stamp $@ flow/gds_merge.py flow/kit_fill.py flow/gds_dates.py

eco-rehearsal-gds: $(REHEARSAL_DIR)/rehearsal.gds

# The base's GDS rule, run on this folder
$(REHEARSAL_DIR)/rehearsal.gds: $(REHEARSAL_DIR)/rehearsal.def $(REHEARSAL_STAMP)/gds.stamp
	rm -f $@
	$(MAKE) $@ FLOW_BUILD_DIR=$(REHEARSAL_DIR) GDS_SOURCE=rehearsal

$(REHEARSAL_STAMP)/xor.stamp: FORCE
	@scripts/stamp $@ $(REHEARSAL_BASE)/$(GDS_SOURCE).gds scripts/check_base_xor.py

$(REHEARSAL_LOGS)/check_base_xor.log: $(REHEARSAL_DIR)/rehearsal.gds $(REHEARSAL_STAMP)/xor.stamp
	$(REHEARSAL_TIME) $(REHEARSAL_LOGS)/check_base_xor.time \
	  klayout -zz -r scripts/check_base_xor.py -rd frozen=$(REHEARSAL_BASE)/$(GDS_SOURCE).gds \
	  -rd eco=$(REHEARSAL_DIR)/rehearsal.gds > $@.part; status=$$?; cat $@.part; [ $$status -eq 0 ] || exit 1
	mv $@.part $@

# ======================================================================
# Verdict
# ======================================================================

# Every check runs to its end, so that a failed rehearsal shows all of
# its findings
eco-rehearsal:
	@status=0; \
	$(MAKE) --no-print-directory -k $(REHEARSAL_LOGS)/access.log $(REHEARSAL_LOGS)/check_base_xor.log || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-rehearsal: FAIL"; exit 1; fi; \
	echo "eco-rehearsal: PASS"

endif

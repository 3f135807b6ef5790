# ----------------------------------------------------------------------
# dft.mk  Scan stitching and gate-level test simulations
# ----------------------------------------------------------------------

STITCH_THREADS ?= 4
GATESIM_DIR    ?= $(FLOW_BUILD_DIR)/gatesim
KIT_IO         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog

# Netlists under test; each can be pointed at a later one, such as
# build/mayfly_tsi/final_sim.v
SCAN_NETLIST  ?= $(FLOW_BUILD_DIR)/7b_stitch_sim.v
SCAN_CHAINS   ?= $(FLOW_BUILD_DIR)/scan_chains.txt
RESET_NETLIST ?= $(SYNTH_NETLIST)
MBIST_NETLIST ?= $(SYNTH_NETLIST)

# Stuck-at-1 cell for the MBIST failure run
STUCK_INSTANCE ?= u_cm3.u_sram
STUCK_ADDRESS  ?= 300
STUCK_BIT      ?= 5

.PHONY: stitch scan-sim reset-sim mbist-sim

# ======================================================================
# Scan stitching
# ======================================================================

stitch: $(FLOW_BUILD_DIR)/7b_stitch.odb

$(FLOW_BUILD_DIR)/7b_stitch.odb: $(FLOW_BUILD_DIR)/7_place.odb $(STAMPS)/scan_stitch.stamp
	mkdir -p $(FLOW_BUILD_DIR)/logs
	NUM_CORES=$(STITCH_THREADS) openroad -no_init -exit -threads $(STITCH_THREADS) flow/scan_stitch.tcl \
	  > $(FLOW_BUILD_DIR)/logs/scan_stitch.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD_DIR)/logs/scan_stitch.log; exit 1; }
	grep -E "^(Scan flops|Clock gates|Synchronizer|Chain|Lockup)" $(FLOW_BUILD_DIR)/logs/scan_stitch.log

$(FLOW_BUILD_DIR)/scan_chains.txt: $(FLOW_BUILD_DIR)/7b_stitch.odb

# Simulation netlist of any stage database, for example final_sim.v
$(FLOW_BUILD_DIR)/%_sim.v: $(FLOW_BUILD_DIR)/%.odb scripts/gatesim/write_netlist.tcl
	mkdir -p $(FLOW_BUILD_DIR)/logs
	NETLIST_DB=$< NETLIST=$@ openroad -no_init -exit scripts/gatesim/write_netlist.tcl \
	  > $(FLOW_BUILD_DIR)/logs/write_netlist_$*.log 2>&1

# ======================================================================
# Gate-level simulations
# ======================================================================

# Icarus with the kit's cell models. Each flop and latch output gets
# 100 ps, so that no flop behind a clock buffer or clock mux, and no SRAM
# model, can take a value launched at the same zero-delay edge.
GATE_MODELS = $(GATESIM_DIR)/sg13g2_stdcell_q.v \
              $(KIT_CELLS)/sg13g2_udp.v \
              $(KIT_IO)/sg13g2_io.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
              $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SRAM_CORE   = $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
IVERILOG    = iverilog -g2012 -DFUNCTIONAL

$(GATESIM_DIR)/sg13g2_stdcell_q.v: $(KIT_CELLS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)(buf|not) \((Q|int_fwire_IQN), int_fwire_IQ\);/\1\2 #0.1 (\3, int_fwire_IQ);/' $< > $@
	test $$(grep -c '#0.1 (' $@) -gt 0

$(GATESIM_DIR)/sram_stuck.v: $(SRAM_CORE) scripts/gatesim/stuck_sram.tcl
	mkdir -p $(@D)
	tclsh scripts/gatesim/stuck_sram.tcl $< $@ $(STUCK_INSTANCE) $(STUCK_ADDRESS) $(STUCK_BIT)

# Scan shift in test mode through every chain
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(GATESIM_DIR)/sg13g2_stdcell_q.v
	tclsh scripts/gatesim/chain_checks.tcl $(SCAN_CHAINS) $(GATESIM_DIR)/scan_chains.svh
	$(IVERILOG) -I $(GATESIM_DIR) -o $(GATESIM_DIR)/scan_shift.vvp scripts/gatesim/scan_shift_tb.sv \
	  $(SCAN_NETLIST) $(GATE_MODELS) $(SRAM_CORE) > $(GATESIM_DIR)/scan_shift_build.log 2>&1 || \
	  { grep -v "sorry: ifnone" $(GATESIM_DIR)/scan_shift_build.log; exit 1; }
	vvp -n $(GATESIM_DIR)/scan_shift.vvp | tee $(GATESIM_DIR)/scan_shift.log
	grep -q "^SCAN SHIFT PASS" $(GATESIM_DIR)/scan_shift.log

# Outputs never unknown from reset on, through the memory initializer
reset-sim: $(RESET_NETLIST) $(GATESIM_DIR)/sg13g2_stdcell_q.v
	$(IVERILOG) -o $(GATESIM_DIR)/reset.vvp scripts/gatesim/reset_tb.sv \
	  $(RESET_NETLIST) $(GATE_MODELS) $(SRAM_CORE) > $(GATESIM_DIR)/reset_build.log 2>&1 || \
	  { grep -v "sorry: ifnone" $(GATESIM_DIR)/reset_build.log; exit 1; }
	vvp -n $(GATESIM_DIR)/reset.vvp | tee $(GATESIM_DIR)/reset.log
	grep -q "^RESET SIM PASS" $(GATESIM_DIR)/reset.log

# MBIST on clean memories and, in parallel, with one stuck cell
mbist-sim: $(MBIST_NETLIST) $(GATESIM_DIR)/sg13g2_stdcell_q.v $(GATESIM_DIR)/sram_stuck.v
	$(IVERILOG) -o $(GATESIM_DIR)/mbist.vvp scripts/gatesim/mbist_tb.sv \
	  $(MBIST_NETLIST) $(GATE_MODELS) $(SRAM_CORE) > $(GATESIM_DIR)/mbist_build.log 2>&1 || \
	  { grep -v "sorry: ifnone" $(GATESIM_DIR)/mbist_build.log; exit 1; }
	$(IVERILOG) -o $(GATESIM_DIR)/mbist_stuck.vvp scripts/gatesim/mbist_tb.sv \
	  $(MBIST_NETLIST) $(GATE_MODELS) $(GATESIM_DIR)/sram_stuck.v > $(GATESIM_DIR)/mbist_stuck_build.log 2>&1 || \
	  { grep -v "sorry: ifnone" $(GATESIM_DIR)/mbist_stuck_build.log; exit 1; }
	vvp -n $(GATESIM_DIR)/mbist_stuck.vvp +expect_fail > $(GATESIM_DIR)/mbist_stuck.log & \
	vvp -n $(GATESIM_DIR)/mbist.vvp > $(GATESIM_DIR)/mbist.log; \
	wait
	cat $(GATESIM_DIR)/mbist.log $(GATESIM_DIR)/mbist_stuck.log
	grep -q "^MBIST SIM PASS" $(GATESIM_DIR)/mbist.log
	grep -q "^MBIST SIM PASS" $(GATESIM_DIR)/mbist_stuck.log

# ----------------------------------------------------------------------
# config.mk  ORFS synthesis settings for mayfly_tsi
# ----------------------------------------------------------------------

export DESIGN_NAME     = mayfly_tsi
export DESIGN_NICKNAME = mayfly_tsi
export PLATFORM        = ihp-sg13g2

# Sources as sign-off reads them
export VERILOG_FILES     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/flow.sdc

# Kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAMS    = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Synthesis maps against the slow corner, where the design is signed off
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(ADDITIONAL_SLOW_LIBS)
export CORNERS   = slow fast

# Synthesis
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_keep.tcl)
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8573
export REMOVE_ABC_BUFFERS     = 1

# Pads are instantiated by hand, so ABC must never take one as a buffer.
export DONT_USE_CELLS += sg13g2_IOPad*

# Pad cells sit between every port and the core
export DONT_BUFFER_PORTS = 1

# Runs repeat only with a fixed thread count
export NUM_CORES = 8

# Kirk-PDEC synthesis settings for OpenROAD-flow-scripts

# Design
export DESIGN_NAME     = pdec
export DESIGN_NICKNAME = pdec
export PLATFORM        = asap7
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/pdec_func.sdc
export LANES          ?= 32

# Synthesis
export SYNTH_SCRIPT          = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_HDL_FRONTEND    = slang
export VERILOG_TOP_PARAMS    = LANES $(LANES)
export CORNER                = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Thresholds
# Flops map to LVT and logic to LVT and SLVT. RVT is loaded only for the clock gate that the wrapper instantiates.
export ASAP7_USE_VT  = LVT SLVT RVT
export DFF_LIB_FILE  = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_MAP_VT ?= LVT SLVT

# Macros
MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

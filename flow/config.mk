# inr_slice synthesis settings for OpenROAD-flow-scripts
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM = asap7
export DESIGN_NAME = inr_slice
export DESIGN_NICKNAME = inr_slice

# Sources
# The macros' behavioural models in rtl/macros are for simulation only: synthesis takes the Liberty views.
INR_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(INR_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# Threshold voltages
# The first flavour named gives the flops, ties, taps and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# Synthesis maps at the slow corner. Repair and reports load both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Mapping
# The stock full and half adder cells and Yosys's own ABC pass give slow carry chains at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

export NUM_CORES = 8

# Synthesis settings for ORFS

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = aiu
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/aiu_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# lane count, the RTL's own unless LANES is given
export VERILOG_TOP_PARAMS = $(if $(LANES),LANES $(LANES))

# kit corner and threshold voltages
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# mapping for 800 MHz
# The kit's map of full and half adders leaves wide adders as slow ripple chains, so ABC maps
# the adders and Yosys's own ABC pass is skipped.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

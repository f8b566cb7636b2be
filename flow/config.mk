# ORFS synthesis settings for oviedo_dss

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = oviedo_dss
export DESIGN_NICKNAME = oviedo_dss

# Sources
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# The feature register copies share D, clock and enable, so flat synthesis
# would merge them. The hook marks their flip-flops keep before synthesis.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_keep.tcl

# Mapping
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ORFS's area script is the one that maps for delay. It took the placed WNS
# from -239 ps to -12 ps, for 24% more cells and 11% more area.
export ABC_AREA = 1

# ORFS reads the clock period from a literal -period in the SDC, and ours
# names a variable there.
export ABC_CLOCK_PERIOD_IN_PS = 833

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram7_256x32.lib \
                         $(LIB_DIR)/fakeram7_64x256.lib \
                         $(LIB_DIR)/fakeram_256x64.lib

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PLATFORM_DIR_ASAP7 = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = horcajo_dps
export DESIGN_NICKNAME = horcajo_dps

# SOURCES
# The lanes are hardened apart and stay black boxes here. The behavioural
# clock gate is replaced by its cell-level twin.
RTL_FILES ?= $(filter-out %/dps_clock_gate.v,$(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_FILES = $(RTL_FILES) $(PROJECT_DIR)/flow/cells/dps_clock_gate.v
export SDC_FILE = $(PROJECT_DIR)/constraints/horcajo_dps.func.sdc
export SYNTH_BLACKBOXES = dps_lane

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR_ASAP7)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR_ASAP7)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR_ASAP7)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR_ASAP7)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
# LVT first gives the flops and clock buffers. With SLVT as well, 27.8% of
# the lane's cells came out SLVT, against the specification's 28%.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

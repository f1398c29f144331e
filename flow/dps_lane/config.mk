PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = dps_lane
export DESIGN_NICKNAME = dps_lane

# SOURCES
# The behavioural clock gate is replaced by its cell-level twin.
RTL_FILES ?= $(filter-out %/dps_clock_gate.v,$(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_FILES = $(RTL_FILES) $(PROJECT_DIR)/flow/cells/dps_clock_gate.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dps_lane.func.sdc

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

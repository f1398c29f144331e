BUILD ?= build

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DIR = $(abspath $(BUILD))/checks
CHECKS_SCRIPTS = $(CHECKS_PROJECT)/scripts
CHECK_THREADS ?= 3
SESSION_TIMEOUT ?= 3600

# INPUTS
# The sign-off runs' netlists and parasitics by default. CHECK_INPUTS=estimate
# takes the placement estimates that checks-estimate writes instead.
CHECK_INPUTS ?= signoff
ifeq ($(CHECK_INPUTS),estimate)
LANE_OUT ?= $(CHECKS_DIR)/estimate/dps_lane
TOP_OUT ?= $(CHECKS_DIR)/estimate/horcajo_dps
else
LANE_OUT ?= $(abspath $(BUILD))/signoff/dps_lane
TOP_OUT ?= $(abspath $(BUILD))/signoff/horcajo_dps
endif
LANE_NETLIST ?= $(LANE_OUT)/layout/final.v
LANE_PARASITICS ?= $(LANE_OUT)/parasitics
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
TOP_PARASITICS ?= $(TOP_OUT)/parasitics

GRAY_CORNERS ?= SS FF
TIMING_CORNERS ?= SS FF
TIMING_MODES ?= func shift
CLOCK_CORNERS ?= SS

# check_run SCRIPT DESIGN LOG ENVIRONMENT
check_run = mkdir -p $(CHECKS_DIR)/logs && cd $(CHECKS_DIR) && env PROJECT_DIR=$(CHECKS_PROJECT) DESIGN=$(2) \
    LOG_DIR=$(CHECKS_DIR)/logs/$(3) THREADS=$(CHECK_THREADS) SESSION_TIMEOUT=$(SESSION_TIMEOUT) $(4) \
    tclsh $(CHECKS_SCRIPTS)/$(1)
flat_inputs = LANE_NETLIST=$(LANE_NETLIST) LANE_PARASITICS=$(LANE_PARASITICS) \
    TOP_NETLIST=$(TOP_NETLIST) TOP_PARASITICS=$(TOP_PARASITICS)

# CHECKS
.PHONY: gray-report gray-report-lane flat-timing flat-clocks slvt-share
gray-report:
	$(call check_run,gray_bus_report.tcl,horcajo_dps,gray,$(flat_inputs) CORNERS='$(GRAY_CORNERS)')

gray-report-lane:
	$(call check_run,gray_bus_report.tcl,dps_lane,gray_lane,$(flat_inputs) CORNERS='$(GRAY_CORNERS)')

flat-timing:
	$(call check_run,flat_timing.tcl,horcajo_dps,timing,$(flat_inputs) CORNERS='$(TIMING_CORNERS)' MODES='$(TIMING_MODES)')

flat-clocks:
	$(call check_run,flat_clocks.tcl,horcajo_dps,clocks,$(flat_inputs) CORNERS='$(CLOCK_CORNERS)')

slvt-share:
	$(call check_run,slvt_share.tcl,horcajo_dps,slvt,$(flat_inputs))

# PLACEMENT ESTIMATES
# Netlists and SPEF from the placed databases, for work before routing.
LANE_ESTIMATE_ODB ?= $(abspath $(BUILD))/dps_lane/4_cts.odb
TOP_ESTIMATE_ODB ?= $(abspath $(BUILD))/horcajo_dps/3_place.odb
ESTIMATE_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(abspath $(BUILD))/dps_lane/dps_lane_SS.lib

# estimate LEVEL ODB OUT LOG ENVIRONMENT
estimate = mkdir -p $(3) $(CHECKS_DIR)/logs && cd $(CHECKS_DIR) && env LEVEL=$(1) PROJECT_DIR=$(CHECKS_PROJECT) INPUT=$(2) OUT=$(3) $(5) \
    timeout $(SESSION_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) $(CHECKS_SCRIPTS)/estimate_views.tcl \
    > $(CHECKS_DIR)/logs/$(4).log 2>&1 || { tail -20 $(CHECKS_DIR)/logs/$(4).log; exit 1; }

.PHONY: checks-estimate
checks-estimate:
	$(call estimate,dps_lane,$(LANE_ESTIMATE_ODB),$(CHECKS_DIR)/estimate/dps_lane,estimate_lane)
	$(call estimate,horcajo_dps,$(TOP_ESTIMATE_ODB),$(CHECKS_DIR)/estimate/horcajo_dps,estimate_top,MACRO_LIBS='$(ESTIMATE_MACRO_LIBS)')

# CHECKS ON BAD INPUTS
# Each target builds a faulty copy in the build folder and succeeds only if the
# check fails on it for the planted reason. The faults sit in the lane, which
# is checked alone, so that no top build is needed.
LANE_FAULT_ODB ?= $(firstword $(wildcard $(abspath $(BUILD))/dps_lane/6_final.odb) $(LANE_ESTIMATE_ODB))
FAULT_DIR = $(CHECKS_DIR)/bad
GRAY_FAULT = $(FAULT_DIR)/gray_bit
CLOCK_FAULT = $(FAULT_DIR)/clock_load
SLVT_FAULT = $(FAULT_DIR)/slvt
CLOCK_FAULT_NET ?= clknet_leaf_*rx_domain_clk
lane_fault_inputs = LANE_NETLIST=$(1)/layout/final.v LANE_PARASITICS=$(1)/parasitics

# expect_fail SCRIPT DESIGN LOG ENVIRONMENT PATTERN
expect_fail = if $(call check_run,$(1),$(2),$(3),$(4)) > $(CHECKS_DIR)/logs/$(3).log 2>&1; then \
        cat $(CHECKS_DIR)/logs/$(3).log; echo "$(1) passed a bad input"; exit 1; fi; \
    cat $(CHECKS_DIR)/logs/$(3).log; \
    grep -q -E '$(5)' $(CHECKS_DIR)/logs/$(3).log || { echo "$(1) failed, but not for the planted fault"; exit 1; }; \
    echo "$(1) failed on the bad input, as it must"

.PHONY: gray-report-bad flat-timing-bad flat-clocks-bad slvt-share-bad
$(GRAY_FAULT)/layout/final.v: $(LANE_FAULT_ODB) $(CHECKS_PROJECT)/tests/faults/delay_gray_bit.tcl
	mkdir -p $(GRAY_FAULT) $(CHECKS_DIR)/logs
	cd $(CHECKS_DIR) && env INPUT=$(LANE_FAULT_ODB) OUTPUT=$(GRAY_FAULT)/delayed.odb BUFFERS=40 \
	    openroad -exit -no_init -no_splash $(CHECKS_PROJECT)/tests/faults/delay_gray_bit.tcl > logs/fault_gray_bit.log 2>&1 \
	    || { tail -20 logs/fault_gray_bit.log; exit 1; }
	$(call estimate,dps_lane,$(GRAY_FAULT)/delayed.odb,$(GRAY_FAULT),estimate_gray_bit)

gray-report-bad: $(GRAY_FAULT)/layout/final.v
	@$(call expect_fail,gray_bus_report.tcl,dps_lane,gray_bad,$(call lane_fault_inputs,$(GRAY_FAULT)) CORNERS=SS,FAIL gray_bus_report: .*write_pointer_gray (delay|skew))

# The same delayed bit breaks the crossing's 800 ps bound.
flat-timing-bad: $(GRAY_FAULT)/layout/final.v
	@$(call expect_fail,flat_timing.tcl,dps_lane,timing_bad,$(call lane_fault_inputs,$(GRAY_FAULT)) CORNERS=SS MODES=func,FAIL flat_timing: .*func SS setup WNS -)

flat-clocks-bad:
	mkdir -p $(CLOCK_FAULT)/layout $(CLOCK_FAULT)/parasitics
	cp $(LANE_NETLIST) $(CLOCK_FAULT)/layout/final.v
	tclsh $(CHECKS_PROJECT)/tests/faults/clock_net_load.tcl $(LANE_PARASITICS)/SS.spef $(CLOCK_FAULT)/parasitics/SS.spef '$(CLOCK_FAULT_NET)' 300
	@$(call expect_fail,flat_clocks.tcl,dps_lane,clocks_bad,$(call lane_fault_inputs,$(CLOCK_FAULT)) CORNERS=SS,FAIL flat_clocks: .*SS rx_clk (insertion|skew))

# Every RVT cell of the lane becomes its SLVT twin.
slvt-share-bad:
	mkdir -p $(SLVT_FAULT)/layout
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(LANE_NETLIST) > $(SLVT_FAULT)/layout/final.v
	@$(call expect_fail,slvt_share.tcl,dps_lane,slvt_bad,LANE_NETLIST=$(SLVT_FAULT)/layout/final.v,FAIL slvt_share: .*dps_lane own cells SLVT share)

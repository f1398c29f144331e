BUILD ?= build
LANE_DB ?= $(BUILD)/dps_lane/6_final.odb
TOP_DB ?= $(BUILD)/horcajo_dps/6_final.odb

SIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM = $(abspath $(BUILD))/sim
SIM_LOGS = $(SIM)/logs
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS = --models $(SIM_PROJECT)/sim/fakeram_256x128.v --models $(SIM_PROJECT)/sim/fakeram7_64x256.v
SCAN_SHIFT = python3 $(SIM_PROJECT)/scripts/scan_shift
FOUR_STATE = python3 $(SIM_PROJECT)/scripts/four_state

# Netlists are named after their database, so a switch between stages rebuilds them.
SIM_LANE_NETLIST = $(SIM)/dps_lane_$(notdir $(basename $(LANE_DB))).v
SIM_TOP_NETLIST = $(SIM)/horcajo_dps_$(notdir $(basename $(TOP_DB))).v

# CELL MODELS
# The kit models carry RVT names only, so each file is copied once per flavour
# used in the netlists. Flop and latch outputs get a 10 ps delay in the copies,
# so that no flop can take its neighbour's new data on the edge that launched
# it, however many clock buffers stand in front of either at zero delay.
$(SIM)/cells.v: $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*.v) $(STDCELL_MODELS)/empty.v
	@mkdir -p $(SIM_LOGS)
	for flavour in R L SL; do \
	    for model in $(STDCELL_MODELS)/asap7sc7p5t_*.v $(STDCELL_MODELS)/empty.v; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' $$model; \
	    done; \
	done > $@.tmp
	test $$(grep -c 'buf #0.01' $@.tmp) -eq 69
	mv $@.tmp $@

# NETLISTS
$(SIM)/%.v: $(SIM)/%.tcl
	cd $(SIM) && openroad -exit -no_init -no_splash $< > $(SIM_LOGS)/$*.log 2>&1 || { tail -20 $(SIM_LOGS)/$*.log; exit 1; }
	test -s $@

$(SIM_LANE_NETLIST:.v=.tcl): $(LANE_DB)
	@mkdir -p $(SIM_LOGS)
	echo 'read_db $(abspath $(LANE_DB)); write_verilog $(SIM_LANE_NETLIST)' > $@

$(SIM_TOP_NETLIST:.v=.tcl): $(TOP_DB)
	@mkdir -p $(SIM_LOGS)
	echo 'read_db $(abspath $(TOP_DB)); write_verilog $(SIM_TOP_NETLIST)' > $@

# SCAN SHIFT
.PHONY: scan-shift-lane scan-shift-top scan-shift-bad
scan-shift-lane: $(SIM)/cells.v $(SIM_LANE_NETLIST)
	$(SCAN_SHIFT) run --netlist $(SIM_LANE_NETLIST) --top dps_lane --cells $(SIM)/cells.v --clock core_clk \
	    --work $(SIM)/scan_shift_lane > $(SIM_LOGS)/scan-shift-lane.log 2>&1; \
	    status=$$?; cat $(SIM_LOGS)/scan-shift-lane.log; exit $$status

scan-shift-top: $(SIM)/cells.v $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	$(SCAN_SHIFT) run --netlist $(SIM_LANE_NETLIST) --netlist $(SIM_TOP_NETLIST) --top horcajo_dps --cells $(SIM)/cells.v \
	    $(SRAM_MODELS) --clock scan_clk \
	    --work $(SIM)/scan_shift_top > $(SIM_LOGS)/scan-shift-top.log 2>&1; \
	    status=$$?; cat $(SIM_LOGS)/scan-shift-top.log; exit $$status

# Each broken netlist must fail, and on chain 0. The top's copies break only
# the trace, which is enough to stop them before the long simulation.
SCAN_FAULTS = dps_lane:cross dps_lane:bypass dps_lane:enable horcajo_dps:cross horcajo_dps:bypass
scan-shift-bad: $(SIM)/cells.v $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	@for fault in $(SCAN_FAULTS); do \
	    level=$${fault%%:*}; kind=$${fault##*:}; name=$${level}_$$kind; \
	    if [ $$level = dps_lane ]; then netlist=$(SIM_LANE_NETLIST); clock=core_clk; blocks=; \
	    else netlist=$(SIM_TOP_NETLIST); clock=scan_clk; blocks="--netlist $(SIM_LANE_NETLIST)"; fi; \
	    $(SCAN_SHIFT) fault --kind $$kind --top $$level $$blocks $$netlist $(SIM)/$$name.v || exit 1; \
	    if $(SCAN_SHIFT) run $$blocks --netlist $(SIM)/$$name.v --top $$level --cells $(SIM)/cells.v $(SRAM_MODELS) \
	        --clock $$clock --work $(SIM)/scan_shift_$$name > $(SIM_LOGS)/scan-shift-$$name.log 2>&1; then \
	        echo "scan shift passed the $$kind fault in $$level"; exit 1; \
	    fi; \
	    cat $(SIM_LOGS)/scan-shift-$$name.log; \
	    case $$kind in \
	        cross) pattern='^chain 0: trace FAIL, reaches scan_in\[1\]' ;; \
	        bypass) pattern='^trace FAIL: [0-9]* scan flops on no chain' ;; \
	        enable) pattern='^chain 0: .*shift FAIL' ;; \
	    esac; \
	    grep -q "$$pattern" $(SIM_LOGS)/scan-shift-$$name.log || { echo "scan shift failed the $$kind fault in $$level for another reason"; exit 1; }; \
	done
	@echo "scan shift failed on every broken netlist, as it must"

# FOUR-STATE RESET
.PHONY: four-state-lane four-state-top four-state-bad
four-state-lane: $(SIM)/cells.v $(SIM_LANE_NETLIST)
	$(FOUR_STATE) run --netlist $(SIM_LANE_NETLIST) --top dps_lane --cells $(SIM)/cells.v \
	    --work $(SIM)/four_state_lane > $(SIM_LOGS)/four-state-lane.log 2>&1; \
	    status=$$?; cat $(SIM_LOGS)/four-state-lane.log; exit $$status

four-state-top: $(SIM)/cells.v $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	$(FOUR_STATE) run --netlist $(SIM_LANE_NETLIST) --netlist $(SIM_TOP_NETLIST) --top horcajo_dps --cells $(SIM)/cells.v \
	    $(SRAM_MODELS) --work $(SIM)/four_state_top > $(SIM_LOGS)/four-state-top.log 2>&1; \
	    status=$$?; cat $(SIM_LOGS)/four-state-top.log; exit $$status

# The lane netlist with res_valid's flop left without reset must fail on res_valid.
four-state-bad: $(SIM)/cells.v $(SIM_LANE_NETLIST)
	$(FOUR_STATE) unreset --port res_valid $(SIM_LANE_NETLIST) $(SIM)/dps_lane_unreset.v
	@if $(FOUR_STATE) run --netlist $(SIM)/dps_lane_unreset.v --top dps_lane --cells $(SIM)/cells.v \
	    --work $(SIM)/four_state_unreset > $(SIM_LOGS)/four-state-unreset.log 2>&1; then \
	    cat $(SIM_LOGS)/four-state-unreset.log; echo "four-state check passed an unreset res_valid"; exit 1; \
	fi
	@cat $(SIM_LOGS)/four-state-unreset.log
	@grep -q '^res_valid: control, FAIL' $(SIM_LOGS)/four-state-unreset.log
	@echo "four-state check failed on the unreset res_valid, as it must"

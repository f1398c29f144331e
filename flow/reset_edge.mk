BUILD ?= build

RESET_EDGE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESET_EDGE = $(abspath $(BUILD))/reset_edge
RESET_EDGE_RTL := $(addprefix $(RESET_EDGE_PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESET_EDGE_PROJECT)/designs/dps_lane.json))
RESET_EDGE_BENCH = $(RESET_EDGE_PROJECT)/tb/reset_edge/dps_lane_reset_edge_tb.v

RESET_EDGE_COMPILE = iverilog -g2012 -s dps_lane_reset_edge_tb

.PHONY: reset-edge

# MODELS
$(RESET_EDGE)/good/bench.vvp: $(RESET_EDGE_RTL) $(RESET_EDGE_BENCH)
	@mkdir -p $(dir $@)
	$(RESET_EDGE_COMPILE) -o $@ $(RESET_EDGE_BENCH) $(RESET_EDGE_RTL)

# RUNS
# vvp -N exits with 1 on the bench's $stop. A run passes only with exit
# status 0 and the PASS line last, so a time-out fails too.
reset-edge: $(RESET_EDGE)/good/bench.vvp
	@log=$(RESET_EDGE)/good.log; status=0; \
	    timeout 60 vvp -N $< > $$log 2>&1 || status=$$?; \
	    cat $$log; \
	    [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "RESET EDGE PASS" ] \
	    || { echo "reset-edge failed with status $$status, log $$log"; exit 1; }

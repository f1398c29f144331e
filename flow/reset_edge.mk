BUILD ?= build

RESET_EDGE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESET_EDGE = $(abspath $(BUILD))/reset_edge
RESET_EDGE_RTL := $(addprefix $(RESET_EDGE_PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RESET_EDGE_PROJECT)/designs/dps_lane.json))
RESET_EDGE_BENCH = $(RESET_EDGE_PROJECT)/tb/reset_edge/dps_lane_reset_edge_tb.v
RESET_EDGE_PATCH = $(RESET_EDGE_PROJECT)/tests/faults/reset_edge_async_assert.patch

RESET_EDGE_COMPILE = iverilog -g2012 -s dps_lane_reset_edge_tb

.PHONY: reset-edge reset-edge-bad

# MODELS
$(RESET_EDGE)/good/bench.vvp: $(RESET_EDGE_RTL) $(RESET_EDGE_BENCH)
	@mkdir -p $(dir $@)
	$(RESET_EDGE_COMPILE) -o $@ $(RESET_EDGE_BENCH) $(RESET_EDGE_RTL)

$(RESET_EDGE)/async/dps_lane.v: $(RESET_EDGE_PROJECT)/rtl/dps_lane.v $(RESET_EDGE_PATCH)
	@mkdir -p $(dir $@)
	patch --quiet --no-backup-if-mismatch -o $@ $< < $(RESET_EDGE_PATCH) || { rm -f $@; exit 1; }

$(RESET_EDGE)/async/bench.vvp: $(RESET_EDGE)/async/dps_lane.v $(RESET_EDGE_RTL) $(RESET_EDGE_BENCH)
	$(RESET_EDGE_COMPILE) -o $@ $(RESET_EDGE_BENCH) $< $(filter-out %/rtl/dps_lane.v,$(RESET_EDGE_RTL))

# RUNS
# vvp -N exits with 1 on the bench's $stop. A run passes only with exit
# status 0 and the PASS line last, so a time-out fails too.
reset-edge: $(RESET_EDGE)/good/bench.vvp
	@log=$(RESET_EDGE)/good.log; status=0; \
	    timeout 60 vvp -N $< > $$log 2>&1 || status=$$?; \
	    cat $$log; \
	    [ $$status = 0 ] && [ "$$(tail -n 1 $$log)" = "RESET EDGE PASS" ] \
	    || { echo "reset-edge failed with status $$status, log $$log"; exit 1; }

# PLANTED FAULT
# With the rx reset synchronizer back on its asynchronous output, the reset
# inside the setup window must lose its flush and the one packet after it,
# and nothing else.
reset-edge-bad: $(RESET_EDGE)/async/bench.vvp
	@log=$(RESET_EDGE)/async.log; status=0; \
	    timeout 60 vvp -N $< > $$log 2>&1 || status=$$?; \
	    cat $$log; \
	    [ $$status = 1 ] && tail -n 1 $$log | grep -q '^RESET EDGE FAIL lost flush: reset 2 ' \
	    && grep -q '^reset 1: .* held at 0 edge(s), flush requested$$' $$log \
	    && grep -q '^reset 2: .* held at 1 edge(s), no flush requested$$' $$log \
	    && grep -qx 'position 2.0.5: zero-filled, its own words expected' $$log \
	    && grep -qx 'position 2.0.6: accumulated with its own words' $$log \
	    && grep -qx 'zero-filled releases: 3, expected 2' $$log \
	    || { echo "the asynchronous rx reset did not fail on the lost flush alone"; exit 1; }
	@echo "the reset edge run failed on the asynchronous rx reset, as it must"

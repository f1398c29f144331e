BUILD ?= build

# PLANTED FAULT IN THE TOP-LEVEL TESTBENCH
# The top-level testbench, built with the sequencer's event counters
# saturating at 0x8000, must fail its errors run on CRC_ERRORS after the first
# discard flood (32,800 discards read as another value) and on nothing before.

BENCH_FAULT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_FAULT = $(abspath $(BUILD))/bench_fault
BENCH_FAULT_RTL := $(addprefix $(BENCH_FAULT_PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_FAULT_PROJECT)/design.json))
BENCH_FAULT_MODELS = $(BENCH_FAULT_PROJECT)/sim/fakeram_256x128.v $(BENCH_FAULT_PROJECT)/sim/fakeram7_64x256.v
BENCH_FAULT_TB = $(BENCH_FAULT_PROJECT)/tb/horcajo_dps_tb.v
BENCH_FAULT_PATCH = $(BENCH_FAULT_PROJECT)/tests/faults/counter_saturation_bit15.patch

# Four compile jobs at -O1: the run is short, the build is not.
BENCH_FAULT_VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module horcajo_dps_tb -o bench

.PHONY: counter-bad

$(BENCH_FAULT)/saturation/dps_frame_seq.v: $(BENCH_FAULT_PROJECT)/rtl/dps_frame_seq.v $(BENCH_FAULT_PATCH)
	@mkdir -p $(dir $@)
	patch --quiet --no-backup-if-mismatch -o $@ $< < $(BENCH_FAULT_PATCH) || { rm -f $@; exit 1; }

$(BENCH_FAULT)/saturation/obj/bench: $(BENCH_FAULT)/saturation/dps_frame_seq.v $(BENCH_FAULT_RTL) $(BENCH_FAULT_MODELS) $(BENCH_FAULT_TB)
	$(BENCH_FAULT_VERILATE) --Mdir $(BENCH_FAULT)/saturation/obj $(BENCH_FAULT_MODELS) $< \
	    $(filter-out %/rtl/dps_frame_seq.v,$(BENCH_FAULT_RTL)) $(BENCH_FAULT_TB) \
	    > $(BENCH_FAULT)/saturation/build.log 2>&1 || { tail -30 $(BENCH_FAULT)/saturation/build.log; exit 1; }

# The bench ends with $finish on a failure, so the exit status is 0 either way;
# the verdict is its BENCH line, and a time-out or a crash fails the target.
counter-bad: $(BENCH_FAULT)/saturation/obj/bench
	@log=$(BENCH_FAULT)/saturation/errors.log; status=0; \
	    cd $(BENCH_FAULT_PROJECT) && timeout 120 $< +test=errors +period_ns=1 > $$log 2>&1 || status=$$?; \
	    tail -n 8 $$log; \
	    [ $$status = 0 ] && grep -c '^BENCH ' $$log | grep -qx 1 \
	    && grep -qx 'BENCH FAIL event counter (test errors, [0-9]* ps)' $$log \
	    && grep -q '^counter 0x020 read [0-9]*, expected 32800 to 32800$$' $$log \
	    && [ $$(grep -c '^counter ' $$log) = 1 ] \
	    || { echo "the errors run did not fail on the first flood's CRC_ERRORS alone (status $$status, log $$log)"; exit 1; }
	@echo "the errors run failed on CRC_ERRORS saturating at 0x8000, as it must"

BUILD ?= build

SKEW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SKEW = $(abspath $(BUILD))/skew
SKEW_LOGS = $(SKEW)/logs
SKEW_RTL := $(addprefix $(SKEW_PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SKEW_PROJECT)/design.json))
SKEW_MODELS = $(SKEW_PROJECT)/sim/fakeram_256x128.v $(SKEW_PROJECT)/sim/fakeram7_64x256.v
SKEW_TOP = $(SKEW_PROJECT)/tb/skew/skew_top.sv
SKEW_MAIN = $(SKEW_PROJECT)/tb/skew/skew_bench.cpp
SKEW_LOST_PATCH = $(SKEW_PROJECT)/tests/faults/skew_lost_word.patch

SKEW_SHORT = +subframes=64 +frames=2
SKEW_LONG = +subframes=2048 +frames=4
SKEW_SHORT_SEEDS = 1
SKEW_LONG_SEEDS = 1 2

# Four compile jobs and one thread per simulation. LATCH (the clock gates) and
# WIDTHEXPAND (the solver) are the RTL's own warnings.
VERILATE = verilator --cc --exe --build -j 4 --threads 1 -O3 --assert -Wno-fatal -Wno-LATCH -Wno-WIDTHEXPAND \
    --top-module skew_top -o skew_bench

.PHONY: skew-short skew-long skew-bad

# MODELS
$(SKEW)/good/skew_bench: $(SKEW_RTL) $(SKEW_MODELS) $(SKEW_TOP) $(SKEW_MAIN)
	@mkdir -p $(SKEW_LOGS)
	$(VERILATE) -Mdir $(SKEW)/good $(SKEW_RTL) $(SKEW_MODELS) $(SKEW_TOP) $(SKEW_MAIN) > $(SKEW_LOGS)/build-good.log 2>&1 \
	    || { tail -30 $(SKEW_LOGS)/build-good.log; exit 1; }

$(SKEW)/lost/horcajo_dps.v: $(SKEW_PROJECT)/rtl/horcajo_dps.v $(SKEW_LOST_PATCH)
	@mkdir -p $(dir $@)
	patch --quiet --no-backup-if-mismatch -o $@ $< < $(SKEW_LOST_PATCH)

$(SKEW)/lost/skew_bench: $(SKEW)/lost/horcajo_dps.v $(SKEW_RTL) $(SKEW_MODELS) $(SKEW_TOP) $(SKEW_MAIN)
	@mkdir -p $(SKEW_LOGS)
	$(VERILATE) -Mdir $(SKEW)/lost $< $(filter-out %/rtl/horcajo_dps.v,$(SKEW_RTL)) $(SKEW_MODELS) $(SKEW_TOP) $(SKEW_MAIN) \
	    > $(SKEW_LOGS)/build-lost.log 2>&1 || { tail -30 $(SKEW_LOGS)/build-lost.log; exit 1; }

# RUNS
# Each case runs in the background with its own log. A case passes only with
# exit status 0 and the bench's PASS line last.
skew_case = ( $(1) $(3) > $(SKEW_LOGS)/$(2).log 2>&1; echo $$? > $(SKEW_LOGS)/$(2).status ) &

define skew_check
	@status=0; for name in $(1); do \
	    echo "=== $$name"; \
	    sed -n '/^case:/,$$p' $(SKEW_LOGS)/$$name.log; \
	    if [ "$$(cat $(SKEW_LOGS)/$$name.status 2>/dev/null)" != 0 ] || \
	       [ "$$(tail -n 1 $(SKEW_LOGS)/$$name.log)" != "SKEW PASS" ]; then \
	        echo "$$name failed, log $(SKEW_LOGS)/$$name.log"; status=1; \
	    fi; \
	done; exit $$status
endef

skew-short: $(SKEW)/good/skew_bench
	@rm -f $(SKEW_LOGS)/short-*
	@$(call skew_case,$<,short-extremes,+case=extremes $(SKEW_SHORT)) \
	 $(foreach seed,$(SKEW_SHORT_SEEDS),$(call skew_case,$<,short-seed$(seed),+case=seed +seed=$(seed) $(SKEW_SHORT))) \
	 wait
	$(call skew_check,short-extremes $(foreach seed,$(SKEW_SHORT_SEEDS),short-seed$(seed)))

skew-long: $(SKEW)/good/skew_bench
	@rm -f $(SKEW_LOGS)/long-*
	@$(call skew_case,$<,long-extremes,+case=extremes $(SKEW_LONG)) \
	 $(foreach seed,$(SKEW_LONG_SEEDS),$(call skew_case,$<,long-seed$(seed),+case=seed +seed=$(seed) $(SKEW_LONG))) \
	 wait
	$(call skew_check,long-extremes $(foreach seed,$(SKEW_LONG_SEEDS),long-seed$(seed)))

# PLANTED FAULTS
# The lost write must fail on exactly one lost word and nothing else. The
# unpadded lane must fail on skew above 12 words and on lost words.
skew-bad: $(SKEW)/good/skew_bench $(SKEW)/lost/skew_bench
	@rm -f $(SKEW_LOGS)/bad-*
	@$(call skew_case,$(SKEW)/lost/skew_bench,bad-lost,+case=extremes $(SKEW_SHORT)) \
	 $(call skew_case,$(SKEW)/good/skew_bench,bad-unpadded,+case=extremes +fault=unpadded $(SKEW_SHORT)) \
	 wait
	@for name in bad-lost bad-unpadded; do echo "=== $$name"; sed -n '/^case:/,$$p' $(SKEW_LOGS)/$$name.log; done
	@log=$(SKEW_LOGS)/bad-lost.log; \
	    [ "$$(cat $(SKEW_LOGS)/bad-lost.status)" = 1 ] && tail -n 1 $$log | grep -q '^SKEW FAIL' \
	    && grep -qx 'words lost: 1' $$log && grep -qx 'words duplicated: 0' $$log \
	    && grep -qx 'words misplaced: 0' $$log && grep -qx 'bank increments matching no word: 0' $$log \
	    && grep -q '^results checked: [0-9]*, differing: 1$$' $$log \
	    || { echo "the lost write did not fail on exactly one lost word"; exit 1; }
	@log=$(SKEW_LOGS)/bad-unpadded.log; \
	    [ "$$(cat $(SKEW_LOGS)/bad-unpadded.status)" = 1 ] && tail -n 1 $$log | grep -q '^SKEW FAIL' \
	    && grep -q '^words lost: [1-9]' $$log \
	    && grep -q '^positions with skew above 12 words: [1-9]' $$log \
	    || { echo "the unpadded lane did not fail on skew and lost words"; exit 1; }
	@echo "the skew run failed on both planted faults, as it must"

# HAND-OFF VIEW CHECKS
# They read the views that `make views` leaves in $(VIEWS) and build nothing.
VIEWS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS ?= $(abspath $(BUILD))/views
VIEWS_WORK ?= $(abspath $(BUILD))/views_work
VIEWS_THREADS ?= 2
VIEWS_TIMEOUT ?= 1800
VIEW_LEVELS = dps_lane horcajo_dps
VIEW_CORNERS = SS FF

.PHONY: views-manifest views-load views-bad
views-manifest:
	@test -n "$(RUN)" || { echo "views-manifest: name the run that built the views, RUN=..."; exit 1; }
	python3 $(VIEWS_PROJECT)/scripts/views_manifest.py --run '$(RUN)' $(VIEWS)

# Every level and corner runs, and any failure fails the target at the end.
views-load:
	@mkdir -p $(VIEWS_WORK)/logs
	@failed=0; \
	for level in $(VIEW_LEVELS); do \
	    for corner in $(VIEW_CORNERS); do \
	        log=$(VIEWS_WORK)/logs/load_$${level}_$$corner.log; \
	        if VIEWS=$(VIEWS) LEVEL=$$level CORNER=$$corner timeout $(VIEWS_TIMEOUT) \
	                openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(VIEWS_PROJECT)/scripts/load_views.tcl > $$log 2>&1 \
	            && grep '^PASS' $$log; then \
	            :; \
	        else \
	            failed=1; \
	            grep -A20 '^FAIL' $$log || { echo "FAIL load_views $$level $$corner: session ended without a verdict"; tail -20 $$log; }; \
	            echo "see $$log"; \
	        fi; \
	    done; \
	done; \
	exit $$failed

views-bad:
	THREADS=$(VIEWS_THREADS) sh $(VIEWS_PROJECT)/tests/faults/views_bad.sh $(VIEWS) $(VIEWS_WORK)/bad

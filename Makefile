BUILD ?= build
export BUILD

.PHONY: all ci model model-tests cases bench-lane bench-top early signoff

all: views

ci:
	bash scripts/ci.sh

# Every level to GDS, sign-off and the own checks; hours, outside CI.
signoff:
	bash scripts/signoff.sh

# MODELS AND CASES
model:
	$(MAKE) -C murphi BUILD=$(abspath $(BUILD))/murphi

model-tests:
	/usr/bin/python3 -m pytest -q model

cases:
	python3 model/make_cases.py

# FUNCTION
bench-lane:
	signoff run signoff/dps_lane.toml --only lock,design,bench

bench-top:
	signoff run signoff/horcajo_dps.toml --only lock,design,bench

include flow/flow.mk
include flow/checks.mk
include flow/sim.mk
include flow/views.mk
include flow/gray_doc.mk
include flow/skew.mk
include flow/reset_edge.mk
include flow/bench_fault.mk

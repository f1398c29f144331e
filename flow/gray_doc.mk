# GRAY-BUS NOTE
# doc/gray_buses.rst from the standard output of the Gray-bus report, which
# holds the bus table. A saved output can be given as GRAY_LOG instead.
GRAY_DOC_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GRAY_REPORT_OUT = $(abspath $(BUILD))/checks/logs/gray_report.out
COMMIT ?= $(shell git -C $(GRAY_DOC_PROJECT) rev-parse HEAD)

# The report's verdict is carried into the note, so the note is written after
# a limit miss too. An output without its verdict or its buses fails.
.PHONY: gray-doc gray-doc-bad
gray-doc:
	@test -n "$(RUN)" || { echo "gray-doc: name the run, RUN=..."; exit 1; }
ifndef GRAY_LOG
	@mkdir -p $(dir $(GRAY_REPORT_OUT))
	$(MAKE) --no-print-directory gray-report 2>&1 | tee $(GRAY_REPORT_OUT)
endif
	python3 $(GRAY_DOC_PROJECT)/scripts/gray_doc.py --run '$(RUN)' --commit '$(COMMIT)' \
	    --corners '$(or $(GRAY_CORNERS),SS FF)' $(or $(GRAY_LOG),$(GRAY_REPORT_OUT))

# The generator must fail on damaged copies of the report's output.
gray-doc-bad:
	sh $(GRAY_DOC_PROJECT)/tests/faults/gray_doc_bad.sh $(or $(GRAY_LOG),$(GRAY_REPORT_OUT)) $(abspath $(BUILD))/checks/bad/gray_doc

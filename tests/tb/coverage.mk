# ============================================================================
# coverage.mk
# Line coverage of the RTL by the top-level cases
# ============================================================================

COVERAGE_JOBS      ?= 5
COVERAGE_THRESHOLD ?= 90
COVERAGE_NICE      ?= 10
COVERAGE_OPTIONS   ?=

.PHONY: coverage

# The case runs yield to place-and-route runs on a shared machine.
coverage:
	nice -n $(COVERAGE_NICE) $(PYTHON) scripts/coverage_report.py \
	    --jobs $(COVERAGE_JOBS) --threshold $(COVERAGE_THRESHOLD) $(COVERAGE_OPTIONS)

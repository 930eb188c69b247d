# ============================================================================
# Makefile
# Build, test and implementation targets of hogchoker-fw
# ============================================================================

SHELL     := /bin/bash
ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
PYTHON    ?= python3

.PHONY: all setup check test lint settings-check faults faults-draw model results clean

all: check

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

setup:
	scripts/setup_tools.sh

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

check:
	$(PYTHON) tests/run_tests.py --suite ci

test:
	$(PYTHON) tests/run_tests.py --suite sim

settings-check:
	$(PYTHON) scripts/flow_settings_check.py

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

faults:
	$(PYTHON) tests/run_tests.py --only 'fault.*'

faults-draw:
	$(PYTHON) scripts/plant_faults.py draw

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

-include model/*.mk

model: model-state model-commit model-placement

# ----------------------------------------------------------------------------
# Rate runs
# ----------------------------------------------------------------------------

-include tests/rate/rate.mk

# ----------------------------------------------------------------------------
# Line coverage
# ----------------------------------------------------------------------------

-include tests/tb/coverage.mk

# ----------------------------------------------------------------------------
# Netlist and four-state runs
# ----------------------------------------------------------------------------

-include tests/gate/gate.mk
-include tests/fourstate/fourstate.mk

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

-include flow/flow.mk

results: model rate gate fourstate coverage pnr-seeds

clean:
	rm -rf $(BUILD)/*

# ============================================================================
# Makefile
# Build, test and implementation targets of hogchoker-fw
# ============================================================================

SHELL     := /bin/bash
ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
PYTHON    ?= python3

.PHONY: all setup check test lint model results clean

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

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

-include model/*.mk

model: model-state model-commit model-placement

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

-include flow/flow.mk

results: model pnr-a pnr-b

clean:
	rm -rf $(BUILD)/*

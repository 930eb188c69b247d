# ============================================================================
# load_commit.mk
# Model check of the rule load and commit handshake
# ============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= $(ROOT)/build

MODEL_COMMIT_DIR := $(BUILD)/model/load_commit

.PHONY: model-commit

# The verifier runs past five minutes only if the model has grown, which
# counts as a failure.
model-commit:
	mkdir -p $(MODEL_COMMIT_DIR)
	rumur --output $(MODEL_COMMIT_DIR)/load_commit.c $(ROOT)/model/load_commit.m
	gcc -O2 -mcx16 -o $(MODEL_COMMIT_DIR)/load_commit \
	    $(MODEL_COMMIT_DIR)/load_commit.c -lpthread
	set -o pipefail; timeout 300 $(MODEL_COMMIT_DIR)/load_commit \
	    | tee $(MODEL_COMMIT_DIR)/load_commit.log
	grep -q "No error found" $(MODEL_COMMIT_DIR)/load_commit.log

# ============================================================================
# state_pipeline.mk
# Model check of the connection-state pipeline
# ============================================================================

ROOT  ?= $(CURDIR)
BUILD ?= $(ROOT)/build

MODEL_STATE_DIR := $(BUILD)/model/state_pipeline

.PHONY: model-state

# Deadlock detection of the verifier is off because a drained model with no
# budget left has no enabled rule; the model asserts progress itself. One
# thread keeps the five-minute limit meaningful on any machine.
model-state:
	mkdir -p $(MODEL_STATE_DIR)
	rumur --deadlock-detection off --threads 1 \
	    --output $(MODEL_STATE_DIR)/state_pipeline.c $(ROOT)/model/state_pipeline.m
	gcc -O2 -mcx16 -o $(MODEL_STATE_DIR)/state_pipeline \
	    $(MODEL_STATE_DIR)/state_pipeline.c -lpthread
	set -o pipefail; timeout 300 $(MODEL_STATE_DIR)/state_pipeline \
	    | grep -v "states explored in" | tee $(MODEL_STATE_DIR)/state_pipeline.log
	grep -q "No error found" $(MODEL_STATE_DIR)/state_pipeline.log

# Each planted fault must be reported by its own check within the limit of
# five minutes. Not part of make model, because the faults whose
# counterexamples lie deep in the search need most of that limit.
MODEL_FAULT_JOBS ?= 2

.PHONY: model-state-faults

model-state-faults:
	mkdir -p $(MODEL_STATE_DIR)/faults
	python3 $(ROOT)/model/state_pipeline_faults.py \
	    --model $(ROOT)/model/state_pipeline.m \
	    --out $(MODEL_STATE_DIR)/faults --jobs $(MODEL_FAULT_JOBS)

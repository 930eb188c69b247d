# ============================================================================
# placement.mk
# Connection table placement model, build and runs
# ============================================================================

PLACEMENT_SOURCE := model/placement/placement.c
PLACEMENT_OUT    ?= build/placement
PLACEMENT_BINARY := $(PLACEMENT_OUT)/placement
PLACEMENT_OPENS  ?= 2000000
PLACEMENT_LIMIT  := --max-refused 0.1

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# Stash 0 is the first build, whose open waits for its own move job
PLACEMENT_rev1-exp               := --stash 0 --depth 2 --order exp $(PLACEMENT_LIMIT)

# Stash of pending opens, move depth 2
PLACEMENT_stash16-exp            := --stash 16 --order exp $(PLACEMENT_LIMIT)
PLACEMENT_stash8-exp             := --stash 8 --order exp $(PLACEMENT_LIMIT)
PLACEMENT_stash16-fifo           := --stash 16 --order fifo $(PLACEMENT_LIMIT)
PLACEMENT_stash16-exp-seed2      := --stash 16 --order exp --seed 2 $(PLACEMENT_LIMIT)
PLACEMENT_stash16-exp-seed3      := --stash 16 --order exp --seed 3 $(PLACEMENT_LIMIT)
PLACEMENT_stash16-exp-structured := --stash 16 --order exp --keys structured --zero-secret $(PLACEMENT_LIMIT)
PLACEMENT_stash16-exp-nohits     := --stash 16 --order exp --hits 0 $(PLACEMENT_LIMIT)
PLACEMENT_stash16-short          := --stash 16 --order exp --lifetime 4 $(PLACEMENT_LIMIT)
PLACEMENT_stash8-short           := --stash 8 --order exp --lifetime 4 $(PLACEMENT_LIMIT)
PLACEMENT_stash16-3s             := --stash 16 --order exp --lifetime 3 $(PLACEMENT_LIMIT)

# Comparison and stress runs carry no refusal limit. A mean lifetime of 2 s
# at 131,072 live is above the specification's short-connection peak.
PLACEMENT_stash4-short           := --stash 4 --order exp --lifetime 4
PLACEMENT_stash16-depth1-exp     := --stash 16 --depth 1 --order exp
PLACEMENT_stash16-2s             := --stash 16 --order exp --lifetime 2
PLACEMENT_stash64-2s             := --stash 64 --order exp --lifetime 2

PLACEMENT_NAMES := rev1-exp stash16-exp stash8-exp stash16-fifo \
                   stash16-exp-seed2 stash16-exp-seed3 stash16-exp-structured \
                   stash16-exp-nohits stash16-short stash8-short stash16-3s \
                   stash4-short stash16-depth1-exp stash16-2s stash64-2s
PLACEMENT_REPORTS := $(PLACEMENT_NAMES:%=$(PLACEMENT_OUT)/%.txt) \
                     $(PLACEMENT_OUT)/latency.txt

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

.PHONY: model-placement

$(PLACEMENT_BINARY): $(PLACEMENT_SOURCE)
	mkdir -p $(PLACEMENT_OUT)
	gcc -O2 -Wall -Wextra -o $@ $< -lm

$(PLACEMENT_OUT)/%.txt: $(PLACEMENT_BINARY)
	$(PLACEMENT_BINARY) $(PLACEMENT_$*) --opens $(PLACEMENT_OPENS) > $@.part \
	    || { cat $@.part; exit 1; }
	mv $@.part $@

$(PLACEMENT_OUT)/latency.txt: model/placement/latency_bound.py
	mkdir -p $(PLACEMENT_OUT)
	python3 $< > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

model-placement: $(PLACEMENT_REPORTS)
	@for report in $(PLACEMENT_REPORTS); do echo "== $$report"; cat $$report; done

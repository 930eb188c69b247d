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

# Depth 0 and 1 are for comparison and carry no refusal limit
PLACEMENT_depth0-exp            := --depth 0 --order exp
PLACEMENT_depth1-exp            := --depth 1 --order exp
PLACEMENT_depth2-exp            := --depth 2 --order exp $(PLACEMENT_LIMIT)
PLACEMENT_depth0-fifo           := --depth 0 --order fifo
PLACEMENT_depth1-fifo           := --depth 1 --order fifo
PLACEMENT_depth2-fifo           := --depth 2 --order fifo $(PLACEMENT_LIMIT)
PLACEMENT_depth2-exp-seed2      := --depth 2 --order exp --seed 2 $(PLACEMENT_LIMIT)
PLACEMENT_depth2-exp-seed3      := --depth 2 --order exp --seed 3 $(PLACEMENT_LIMIT)
PLACEMENT_depth2-exp-short      := --depth 2 --order exp --lifetime 4 $(PLACEMENT_LIMIT)
PLACEMENT_depth2-exp-structured := --depth 2 --order exp --keys structured --zero-secret $(PLACEMENT_LIMIT)
PLACEMENT_depth2-exp-nohits     := --depth 2 --order exp --hits 0 $(PLACEMENT_LIMIT)

PLACEMENT_NAMES := depth0-exp depth1-exp depth2-exp depth0-fifo depth1-fifo \
                   depth2-fifo depth2-exp-seed2 depth2-exp-seed3 \
                   depth2-exp-short depth2-exp-structured depth2-exp-nohits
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

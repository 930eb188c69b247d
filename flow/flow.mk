# ============================================================================
# flow.mk
# Lint, synthesis, pack and place-and-route targets
# ============================================================================
#
# Every stage is keyed on the content of its inputs by its script, so the
# targets always run the script and the script skips work that is current.

SEED ?= 1

.PHONY: lint synth-a synth-b pack-a pack-b pnr-a pnr-b pnr-seeds pinplan pll-check \
        crossings-a crossings-b

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

lint:
	flow/lint.sh

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

pinplan:
	$(PYTHON) scripts/pinplan.py --check constraints/hcfw_cabga554.lpf --table

# ----------------------------------------------------------------------------
# PLL settings
# ----------------------------------------------------------------------------

pll-check:
	$(PYTHON) scripts/flow_pll_check.py

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-a:
	flow/synth.sh A

synth-b:
	flow/synth.sh B

# ----------------------------------------------------------------------------
# Pack only, for CI
# ----------------------------------------------------------------------------

pack-a: synth-a
	flow/pnr.sh A pack
	$(PYTHON) scripts/pinplan.py --check constraints/hcfw_cabga554.lpf --netlist build/synth-a/hcfw_top.json

pack-b: synth-b
	flow/pnr.sh B pack
	$(PYTHON) scripts/pinplan.py --check constraints/hcfw_cabga554.lpf --netlist build/synth-b/hcfw_top.json

# ----------------------------------------------------------------------------
# Place, route and bitstream
# ----------------------------------------------------------------------------

pnr-a: synth-a
	flow/pnr.sh A full $(SEED)

pnr-b: synth-b
	flow/pnr.sh B full $(SEED)

# The committed seed and three others, both variants, side by side because
# nextpnr places and routes on one core
pnr-seeds: synth-a synth-b
	status=0; \
	for seed in 1 2 3 4; do \
	    flow/pnr.sh A full $$seed > build/pnr-a-seed$$seed.out 2>&1 & \
	    flow/pnr.sh B full $$seed > build/pnr-b-seed$$seed.out 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock crossings of a routed run
# ----------------------------------------------------------------------------

crossings-a:
	$(PYTHON) scripts/flow_crossings.py build/pnr-a-seed$(SEED)/nextpnr.log

crossings-b:
	$(PYTHON) scripts/flow_crossings.py build/pnr-b-seed$(SEED)/nextpnr.log

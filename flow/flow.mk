# ============================================================================
# flow.mk
# Lint, synthesis, pack and place-and-route targets
# ============================================================================
#
# Every stage is keyed on the content of its inputs by its script, so the
# targets always run the script and the script skips work that is current.

SEED ?= 2

.PHONY: lint synth-a synth-b pack-a pack-b pnr-a pnr-b pnr-seeds pinplan pll-check \
        crossings-a crossings-b sources-a sources-b io-registers-a io-registers-b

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

# RGMII and SRAM pins registered in their I/O cells, from the netlist nextpnr
# writes after packing (runs/io-registers.md)
IO_REGISTERS_PACK = nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --lpf constraints/hcfw_cabga554.lpf --lpf constraints/hcfw_clocks.lpf --pack-only

io-registers-a: synth-a
	mkdir -p build/pack-a
	$(IO_REGISTERS_PACK) --json build/synth-a/hcfw_top.json --write build/pack-a/packed.json \
	    -l build/pack-a/packed.log > /dev/null 2>&1 || { grep ERROR build/pack-a/packed.log; exit 1; }
	$(PYTHON) scripts/io_registers.py build/pack-a/packed.json --title pack-a

io-registers-b: synth-b
	mkdir -p build/pack-b
	$(IO_REGISTERS_PACK) --json build/synth-b/hcfw_top.json --write build/pack-b/packed.json \
	    -l build/pack-b/packed.log > /dev/null 2>&1 || { grep ERROR build/pack-b/packed.log; exit 1; }
	$(PYTHON) scripts/io_registers.py build/pack-b/packed.json --title pack-b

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

# ----------------------------------------------------------------------------
# Synchronizer sources of the RTL
# ----------------------------------------------------------------------------

sources-a sources-b: sources-%:
	mkdir -p build/elaborate-$*
	VARIANT=$(shell echo $* | tr a-z A-Z) ELABORATE_OUT=build/elaborate-$* \
	    yosys -q -c flow/elaborate.tcl > build/elaborate-$*/yosys.log 2>&1
	$(PYTHON) scripts/flow_crossings.py --sources build/elaborate-$*/hcfw_top_rtl.json

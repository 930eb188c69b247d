# ============================================================================
# gate.mk
# Smoke case of both variants on the synthesized netlist
# ============================================================================

GATE_CASE ?= top_gate_smoke
GATE_JOBS ?= 4

.PHONY: gate gate-a gate-b

gate:
	nice -n 10 $(PYTHON) tests/gate/run_gate.py --variants A B --case $(GATE_CASE) --jobs $(GATE_JOBS)

gate-a:
	nice -n 10 $(PYTHON) tests/gate/run_gate.py --variants A --case $(GATE_CASE) --jobs $(GATE_JOBS)

gate-b:
	nice -n 10 $(PYTHON) tests/gate/run_gate.py --variants B --case $(GATE_CASE) --jobs $(GATE_JOBS)

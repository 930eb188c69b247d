# ============================================================================
# fourstate.mk
# Icarus four-state reset runs of both variants
# ============================================================================

FOURSTATE_US ?= 120

.PHONY: fourstate fourstate-a fourstate-b

fourstate:
	status=0; \
	nice -n 10 $(PYTHON) tests/fourstate/run_fourstate.py --variant A --run-us $(FOURSTATE_US) \
	    > build/fourstate-a.out 2>&1 & \
	nice -n 10 $(PYTHON) tests/fourstate/run_fourstate.py --variant B --run-us $(FOURSTATE_US) \
	    > build/fourstate-b.out 2>&1 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat build/fourstate-a.out build/fourstate-b.out; \
	exit $$status

fourstate-a:
	nice -n 10 $(PYTHON) tests/fourstate/run_fourstate.py --variant A --run-us $(FOURSTATE_US)

fourstate-b:
	nice -n 10 $(PYTHON) tests/fourstate/run_fourstate.py --variant B --run-us $(FOURSTATE_US)

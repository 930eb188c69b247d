# ============================================================================
# fourstate.mk
# Icarus four-state runs of both variants
# ============================================================================

# FOURSTATE_US replaces the run limit of both variants when it is set
FOURSTATE_US  ?=
FOURSTATE_DIR ?= $(BUILD)/fourstate

FOURSTATE_RUN = nice -n 10 $(PYTHON) tests/fourstate/run_fourstate.py \
    $(if $(FOURSTATE_US),--run-us $(FOURSTATE_US))

.PHONY: fourstate fourstate-a fourstate-b

fourstate:
	mkdir -p $(FOURSTATE_DIR); \
	status=0; \
	$(FOURSTATE_RUN) --variant A --folder $(FOURSTATE_DIR)/a > $(FOURSTATE_DIR)/a.out 2>&1 & \
	$(FOURSTATE_RUN) --variant B --folder $(FOURSTATE_DIR)/b > $(FOURSTATE_DIR)/b.out 2>&1 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(FOURSTATE_DIR)/a.out $(FOURSTATE_DIR)/b.out; \
	exit $$status

fourstate-a:
	$(FOURSTATE_RUN) --variant A --folder $(FOURSTATE_DIR)/a

fourstate-b:
	$(FOURSTATE_RUN) --variant B --folder $(FOURSTATE_DIR)/b

# ============================================================================
# rate.mk
# Full-length Verilator rate runs of both variants
# ============================================================================

RATE_MS   ?= 10
RATE_JOBS ?= 3
RATE_RUN  := $(PYTHON) tests/rate/run_rate.py --measure-ms $(RATE_MS) --jobs $(RATE_JOBS)

.PHONY: rate rate-zero-secret rate-check-test rate-build-a rate-build-b
.PHONY: rate-a rate-b rate-a-mixed rate-b-mixed rate-a-zero rate-b-zero

rate: rate-check-test rate-a rate-b rate-a-mixed rate-b-mixed

rate-zero-secret: rate-check-test rate-a-zero rate-b-zero

rate-check-test:
	$(PYTHON) tests/rate/test_rate_check.py

# One build per variant, shared by its runs
rate-build-a:
	$(RATE_RUN) --variant A --build-only

rate-build-b:
	$(RATE_RUN) --variant B --build-only

rate-a: rate-build-a
	$(RATE_RUN) --variant A --no-build

rate-b: rate-build-b
	$(RATE_RUN) --variant B --no-build

rate-a-mixed: rate-build-a
	$(RATE_RUN) --variant A --sizes mixed --no-build

rate-b-mixed: rate-build-b
	$(RATE_RUN) --variant B --sizes mixed --no-build

rate-a-zero: rate-build-a
	$(RATE_RUN) --variant A --secret zero --no-build

rate-b-zero: rate-build-b
	$(RATE_RUN) --variant B --secret zero --no-build

# ============================================================================
# rate.mk
# Full-length Verilator rate runs of both variants
# ============================================================================

RATE_MS   ?= 10
RATE_JOBS ?= 3

.PHONY: rate rate-a rate-b rate-check-test

rate: rate-check-test rate-a rate-b

rate-check-test:
	$(PYTHON) tests/rate/test_rate_check.py

rate-a:
	$(PYTHON) tests/rate/run_rate.py --variant A --measure-ms $(RATE_MS) --jobs $(RATE_JOBS)

rate-b:
	$(PYTHON) tests/rate/run_rate.py --variant B --measure-ms $(RATE_MS) --jobs $(RATE_JOBS)

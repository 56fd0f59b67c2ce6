# Continuous integration

CI_OUT = build/signoff-ci
CI_CORES ?= 8
CI_STEPS = ci-function ci-model ci-place ci-early ci-floorplan

.PHONY: ci $(CI_STEPS)

# Run every step, count the results and fail if any step failed
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step started at $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed at $$(date +%T)"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED at $$(date +%T)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Design description and testbench on the RTL
ci-function:
	signoff run signoff/rdoq.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_OUT)/function

# Reference model
ci-model:
	$(PYTHON) model/test_model.py

# Flow through global placement, with its constraint and supply checks
ci-place:
	$(MAKE) --no-print-directory place

# Constraints and taps on the placed database
ci-early:
	signoff run signoff/rdoq.toml --early $(RESULTS)/3_place.odb -j $(CI_CORES) --out $(CI_OUT)/early

# Floorplan and scan targets
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

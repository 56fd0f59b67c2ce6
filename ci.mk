# Continuous integration

CI_OUT = build/signoff-ci
CI_SIGNOFF_CORES ?= 4
CI_FLOW_CORES ?= 10
CI_STEPS = ci-function ci-model ci-place ci-early ci-floorplan

.PHONY: ci ci-step $(CI_STEPS)

# Run the flow beside the function checks, then check its database
# Each step leaves a status file, and a step that leaves none counts as failed.
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.status $(CI_OUT)/summary.txt
	@$(MAKE) --no-print-directory ci-step STEP=ci-place > $(CI_OUT)/ci-place.log 2>&1 & \
	  $(MAKE) --no-print-directory ci-step STEP=ci-function; \
	  $(MAKE) --no-print-directory ci-step STEP=ci-model; \
	  echo "ci: waiting for ci-place"; \
	  wait; \
	  cat $(CI_OUT)/ci-place.log
	@$(MAKE) --no-print-directory ci-step STEP=ci-floorplan > $(CI_OUT)/ci-floorplan.log 2>&1 & \
	  $(MAKE) --no-print-directory ci-step STEP=ci-early; \
	  wait; \
	  cat $(CI_OUT)/ci-floorplan.log
	@passed=0; failed=0; \
	  for step in $(CI_STEPS); do \
	    if grep -qx pass $(CI_OUT)/$$step.status 2>/dev/null; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	  done; \
	  echo "$$passed passed, $$failed failed" | tee $(CI_OUT)/summary.txt; \
	  test $$failed -eq 0

# Run one step and record its result
ci-step:
	@echo "ci: $(STEP) started at $$(date +%T)"
	@if $(MAKE) --no-print-directory $(STEP); then \
	  echo pass > $(CI_OUT)/$(STEP).status; echo "ci: $(STEP) passed at $$(date +%T)"; \
	else \
	  echo fail > $(CI_OUT)/$(STEP).status; echo "ci: $(STEP) FAILED at $$(date +%T)"; \
	fi

# Design description, testbench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/rdoq.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/function

# Reference model
ci-model:
	$(PYTHON) model/test_model.py

# Flow through placement, with its constraint and supply checks
# The setup repair after detailed placement is left to make signoff: CI judges
# constraints, legality and supplies, not slack, and the repair took a fifth of
# the run.
ci-place:
	$(MAKE) --no-print-directory place NUM_CORES=$(CI_FLOW_CORES) RDOQ_PLACE_REPAIR=0

# Constraints and taps on the placed database
ci-early:
	signoff run signoff/rdoq.toml --early $(RESULTS)/3_place.odb -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/early

# Floorplan and scan targets
ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

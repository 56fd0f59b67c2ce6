# Own checks

CHECK_OUT = build/checks
CHECK_STAGES = 3_place.odb 4_cts.odb 5_route.odb 6_final.odb
CHECK_ODB ?= $(or $(lastword $(wildcard $(addprefix $(RESULTS)/,$(CHECK_STAGES)))),$(RESULTS)/6_final.odb)
CHECK_JOBS ?= 4
SKEW_SPEF ?=
OWN_CHECKS = check-scan check-xprop check-skew check-slvt check-rules

.PHONY: own-checks $(OWN_CHECKS)

# Flush every scan chain of the stitched netlist
check-scan:
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_ODB) --work $(CHECK_OUT)/scan --jobs $(CHECK_JOBS)

# No unknown control output after reset
check-xprop:
	$(PYTHON) scripts/four_state_sim.py --work $(CHECK_OUT)/xprop

# Core clock skew at every corner
check-skew:
	$(PYTHON) scripts/clock_skew.py $(CHECK_ODB) --work $(CHECK_OUT)/skew $(if $(SKEW_SPEF),--spef '$(SKEW_SPEF)')

# SLVT share of the instances
check-slvt:
	$(OPENROAD) -python -exit scripts/slvt_share.py $(CHECK_ODB)

# Reserved M7 tracks, clock trunk layers and padding
check-rules:
	$(OPENROAD) -python -exit scripts/rules_check.py $(CHECK_ODB) --report $(CHECK_OUT)/rules/rules_report.rst

# Run every own check, list the results, and fail if any failed
own-checks:
	@mkdir -p $(CHECK_OUT)
	@echo "own-checks: $(CHECK_ODB)"
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECK_OUT)/$$check.log 2>&1; then \
	    echo pass > $(CHECK_OUT)/$$check.status; else echo fail > $(CHECK_OUT)/$$check.status; fi; \
	  echo "own-checks: $$check $$(cat $(CHECK_OUT)/$$check.status), log $(CHECK_OUT)/$$check.log"; \
	done
	@failed=0; \
	  for check in $(OWN_CHECKS); do grep -qx pass $(CHECK_OUT)/$$check.status || failed=$$((failed + 1)); done; \
	  echo "own-checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	  test $$failed -eq 0

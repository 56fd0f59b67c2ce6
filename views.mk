# Hand-off views

VIEWS_DB_DIR ?= $(ECO_RESULTS)
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CHECKS = $(VIEWS_DIR)/checks
VIEWS_THREADS ?= 2
VIEWS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_ODB = $(VIEWS_DB_DIR)/6_final.odb
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_MODES = func shift

# Cell libraries of a corner, named as the platform's templates name them
# The threshold-voltage flavours are those that synthesis and repair may use.
VIEWS_CORNERS = SS TT FF
VIEWS_CONFIG_VTS := $(shell sed -n 's/^export ASAP7_USE_VT *?*= *//p' flow/config.mk)
VIEWS_VTS ?= $(VIEWS_CONFIG_VTS)
VIEWS_LIB_DIR = $(VIEWS_PLATFORM)/lib/NLDM
views_libs = $(foreach vt,$(VIEWS_VTS),$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(VIEWS_LIB_DIR)/fakeram_256x64.lib $(VIEWS_LIB_DIR)/fakeregfile_64x64.lib

# One OpenROAD session at a time, each with its log
# A step prints its own "views:" lines, and passes only when it wrote its view.
VIEWS_SESSION = RDOQ_VIEWS_ODB=$(VIEWS_ODB) RDOQ_VIEWS_WORK=$(VIEWS_WORK) RDOQ_VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  $(foreach corner,$(VIEWS_CORNERS),RDOQ_VIEWS_LIBS_$(corner)="$(call views_libs,$(corner))") \
  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
views_step = mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS); \
  echo "views: $(1) started at $$(date +%T), log $(VIEWS_LOGS)/$(1).log"; \
  $(2) > $(VIEWS_LOGS)/$(1).log 2>&1; status=$$?; \
  grep -h "^views:\|ERROR\|^Error" $(VIEWS_LOGS)/$(1).log; \
  echo "views: $(1) ended at $$(date +%T) with status $$status"; \
  test $$status -eq 0 && grep -q "^views: wrote" $(VIEWS_LOGS)/$(1).log

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,rdoq.v rdoq.pg.v rdoq.gds rdoq.spef rdoq.lef \
  $(foreach mode,$(VIEWS_MODES),rdoq_$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),rdoq_$(corner).lib))

.PHONY: views check-views check-views-bad

# Build every view from the final database, one session after the other
views:
	@echo "views: from $(VIEWS_DB_DIR) into $(VIEWS_DIR)"
	@test -f $(VIEWS_ODB) || { echo "views: FAIL, no database at $(VIEWS_ODB)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

$(VIEWS_DIR)/rdoq.v $(VIEWS_DIR)/rdoq.pg.v &: $(VIEWS_ODB) flow/views/netlist.tcl
	@$(call views_step,netlist,RDOQ_VIEWS_NETLIST=$(VIEWS_DIR)/rdoq.v RDOQ_VIEWS_PG_NETLIST=$(VIEWS_DIR)/rdoq.pg.v \
	  $(VIEWS_SESSION) flow/views/netlist.tcl)

# Copy the flow's GDS, which is merged with the cell and macro layouts
$(VIEWS_DIR)/rdoq.gds: $(VIEWS_DB_DIR)/6_final.gds $(VIEWS_DIR)/rdoq.pg.v flow/views/gds_merged.py
	@echo "views: checking that $< is merged"
	@mkdir -p $(VIEWS_LOGS)
	@cp $< $@.part
	@$(VIEWS_KLAYOUT_PYTHON) flow/views/gds_merged.py $@.part $(VIEWS_DIR)/rdoq.pg.v 2>&1 | tee $(VIEWS_LOGS)/gds.log
	@mv $@.part $@

$(VIEWS_DIR)/rdoq.spef: $(VIEWS_ODB) flow/views/parasitics.tcl
	@$(call views_step,parasitics,RDOQ_VIEWS_SPEF=$@ RDOQ_VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  $(VIEWS_SESSION) flow/views/parasitics.tcl)

$(VIEWS_DIR)/rdoq.lef: $(VIEWS_ODB) flow/views/abstract.tcl
	@$(call views_step,abstract,RDOQ_VIEWS_LEF=$@ $(VIEWS_SESSION) flow/views/abstract.tcl)

# Each mode with every corner loaded, then checked for the sign-off helper
$(VIEWS_DIR)/rdoq_%.sdc: constraints/%.sdc $(VIEWS_ODB) $(VIEWS_DIR)/rdoq.spef flow/views/constraints.tcl
	@$(call views_step,constraints_$*,RDOQ_VIEWS_MODE=$* RDOQ_VIEWS_MODE_SDC=$< RDOQ_VIEWS_SDC=$@ \
	  RDOQ_VIEWS_SPEF=$(VIEWS_DIR)/rdoq.spef $(VIEWS_SESSION) flow/views/constraints.tcl)
	@if grep -n "^source\|mean_arrival\|mean_clock_arrival\|clock_arrival::" $@; then \
	  echo "views: FAIL, $@ still calls the sign-off helper"; rm -f $@; exit 1; fi

# One session a corner, from the stand-alone functional constraints
$(VIEWS_DIR)/rdoq_%.lib: $(VIEWS_DIR)/rdoq_func.sdc $(VIEWS_ODB) $(VIEWS_DIR)/rdoq.spef flow/views/model.tcl
	@$(call views_step,model_$*,RDOQ_VIEWS_CORNER=$* RDOQ_VIEWS_SDC=$< RDOQ_VIEWS_LIB=$@ \
	  RDOQ_VIEWS_SPEF=$(VIEWS_DIR)/rdoq.spef $(VIEWS_SESSION) flow/views/model.tcl)

# Check the abstract and the timing models
check_lef = $(PYTHON) scripts/check_lef.py $(1) --netlist $(VIEWS_DIR)/rdoq.v
check_liberty = $(PYTHON) scripts/check_liberty.py $(2) --corner $(1) --libs "$(call views_libs,$(1))" \
  --odb $(VIEWS_ODB) --spef $(VIEWS_DIR)/rdoq.spef --work $(VIEWS_CHECKS)/liberty --threads $(VIEWS_THREADS) $(3)

check-views:
	@mkdir -p $(VIEWS_CHECKS)
	@status=0; \
	  $(call check_lef,$(VIEWS_DIR)/rdoq.lef) 2>&1 | tee $(VIEWS_CHECKS)/check_lef.log || status=1; \
	  $(foreach corner,$(VIEWS_CORNERS),$(call check_liberty,$(corner),$(VIEWS_DIR)/rdoq_$(corner).lib) 2>&1 \
	    | tee $(VIEWS_CHECKS)/check_liberty_$(corner).log || status=1;) \
	  echo "check-views: $$(grep -h "^check_lef: \(PASS\|FAIL\)\|^check_liberty: .* \(PASS\|FAIL\)" $(VIEWS_CHECKS)/check_lef.log \
	    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/check_liberty_$(corner).log) | tr '\n' ';')"; \
	  exit $$status

# Each check must fail on a view made bad on purpose
# The LEFs get an M7 obstruction in the second band, lose a pin, or have a pin
# on the wrong layer. The slow model gets 40 ps on every rising-data setup figure.
VIEWS_BAD = $(VIEWS_CHECKS)/bad
check-views-bad:
	@mkdir -p $(VIEWS_BAD)
	sed -e '/^  OBS$$/a\    LAYER M7 ;' -e '/^  OBS$$/a\      RECT 4.200 60.000 4.800 80.000 ;' \
	  $(VIEWS_DIR)/rdoq.lef > $(VIEWS_BAD)/band.lef
	sed -e '/^  PIN scan_in\[3\]$$/,/^  END scan_in\[3\]$$/d' $(VIEWS_DIR)/rdoq.lef > $(VIEWS_BAD)/missing.lef
	sed -e '/^  PIN coef_data\[7\]$$/,/^  END coef_data\[7\]$$/s/LAYER M4/LAYER M5/' $(VIEWS_DIR)/rdoq.lef > $(VIEWS_BAD)/layer.lef
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(\")([-0-9.]+)", \
	    lambda match: match.group(1) + "%.5f" % (float(match.group(2)) + 40.0), text), end="")' \
	  $(VIEWS_DIR)/rdoq_SS.lib > $(VIEWS_BAD)/rdoq_SS.lib
	@status=0; \
	  for bad in band missing layer; do \
	    if $(call check_lef,$(VIEWS_BAD)/$$bad.lef) > $(VIEWS_BAD)/check_lef_$$bad.log 2>&1; then \
	      echo "check-views-bad: FAIL, check_lef passed $$bad.lef"; status=1; \
	    else echo "check-views-bad: check_lef failed on $$bad.lef, as it must:"; grep "MISS\|FAIL\|^        " $(VIEWS_BAD)/check_lef_$$bad.log; fi; \
	  done; \
	  if $(call check_liberty,SS,$(VIEWS_BAD)/rdoq_SS.lib,--reuse) > $(VIEWS_BAD)/check_liberty_SS.log 2>&1; then \
	    echo "check-views-bad: FAIL, check_liberty passed the altered model"; status=1; \
	  else echo "check-views-bad: check_liberty failed on the altered model, as it must:"; \
	    grep "MISS\|FAIL\|reusing" $(VIEWS_BAD)/check_liberty_SS.log; fi; \
	  exit $$status

# Halimede RDOQ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
DESIGN_JSON ?= design.json
BUILD_DIR ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
PYTHON ?= python3
OPENROAD ?= openroad

# Sources from the design description
RTL_FILES = $(shell $(PYTHON) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); base = os.path.dirname(os.path.abspath(sys.argv[1])); print(" ".join(os.path.join(base, f) for f in d["files"]))' $(DESIGN_JSON))
SDC ?= $(shell $(PYTHON) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(os.path.join(os.path.dirname(os.path.abspath(sys.argv[1])), d["flow"]["sdc"][0]))' $(DESIGN_JSON))

# DFFHQx4 has no scan twin; the platform overwrites a DONT_USE_CELLS that is not given here.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD_DIR) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  RDOQ_RTL="$(RTL_FILES)" \
  RDOQ_SDC=$(SDC) \
  DONT_USE_CELLS="$(DONT_USE)" \
  PLATFORM_TCL=$(CURDIR)/flow/platform.tcl

RESULTS = $(BUILD_DIR)/results/asap7/rdoq/$(FLOW_VARIANT)
LOGS = $(BUILD_DIR)/logs/asap7/rdoq/$(FLOW_VARIANT)
REPORTS = $(BUILD_DIR)/reports/asap7/rdoq/$(FLOW_VARIANT)

.PHONY: all synth floorplan place place-check check-floorplan cts route grt-post final step eco eco-step images signoff clean-flow

all: place

synth: $(DESIGN_JSON)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory place-check

# Check constraints, legality and supplies of the placed database
place-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check RDOQ_PLACE_CHECK_SDC=$(SDC)
	@if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*not found' $(LOGS)/3_6_place_check.log; then \
	  echo "place-check: FAIL, the constraints name objects that do not exist"; exit 1; fi
	@grep -q '^place-check: PASS' $(LOGS)/3_6_place_check.log

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	$(OPENROAD) -python -exit $(CURDIR)/scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb

# Clock tree, routing and GDS, timed and repaired at the slow and fast corners
LATE = $(ORFS) RDOQ_CORNERS="slow fast"

# Detailed routing of the block under glibc's allocator held 30 GB by 30% of its
# first pass and kept growing (runs route-trial and drt-r1); with jemalloc the same
# pass gave memory back (27.5 GB at 20%, 11.2 GB at 30%, run route-d2). The router
# therefore runs with Debian's libjemalloc2 preloaded, and stops if it is missing.
# The other stages keep glibc: the clock tree stage crashed under jemalloc (signal
# 11 in estimate_parasitics, runs cts-c2a and cts-c2b) and ran clean without it.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER = $(if $(wildcard $(JEMALLOC)),LD_PRELOAD=$(JEMALLOC) $(LATE),$(error $(JEMALLOC) is missing: apt-get install libjemalloc2))

cts:
	$(LATE) cts

# With TRUNK_ROUTE = 1 the clock trunks are routed ahead of the other nets and held
# while those are routed (flow/trunk_run.tcl), so that they keep to M5 and M6 beyond
# pin access. The flow's own detailed route then finds 5_2_route.odb up to date.
# TRUNK_ROUTE = 0 routes every net in the flow's own detailed route, which leaves
# trunk wiring on M1 to M4 and M7 (runs/rules-signoff-r2.rst).
TRUNK_ROUTE ?= 1
TRUNK_RUN = $(ROUTER) run RUN_SCRIPT=$(CURDIR)/flow/trunk_run.tcl RUN_LOG_NAME_STEM=5_2_trunk
TRUNK_DB = $(if $(filter 1,$(TRUNK_ROUTE)),$(RESULTS)/5_2_route.odb)

ifeq ($(TRUNK_ROUTE),1)
$(TRUNK_DB): $(RESULTS)/5_1_grt.odb
	$(TRUNK_RUN)
endif

route:
	$(LATE) $(RESULTS)/5_1_grt.odb
	$(if $(TRUNK_DB),$(MAKE) --no-print-directory $(TRUNK_DB))
	$(ROUTER) route

# Detailed routing needs the jemalloc preload, so the final stage starts from route
final: route
	$(LATE) SKIP_REPORT_METRICS=0 finish

# The steps after global routing on their own (mend, repair), on a global route
# written without them; the global-route stage runs them as its last hook
GRT_POST_STEPS ?= mend repair
grt-post:
	$(LATE) run RUN_SCRIPT=$(CURDIR)/flow/grt_post_run.tcl RUN_LOG_NAME_STEM=5_1_grt_post RDOQ_GRT_POST_STEPS="$(GRT_POST_STEPS)"

# Run or restart one step of the flow without its dependencies (STEP=do-5_1_grt)
step:
	$(LATE) $(STEP)

# Restart detailed routing and the steps after it
route-step:
	$(if $(TRUNK_DB),$(TRUNK_RUN),$(ROUTER) do-5_2_route)
	$(ROUTER) do-5_3_fillcell do-5_route do-5_route.sdc

# Repair the last violations on the routed database
# The repaired database is a variant of its own, so the routed one stays as make
# rebuilt it. Its final report and GDS come from the flow's own steps, and it
# takes a copy of the synthesized netlist so that sign-off finds all three there.
ECO_VARIANT = $(FLOW_VARIANT)-eco
ECO_RESULTS = $(BUILD_DIR)/results/asap7/rdoq/$(ECO_VARIANT)

eco: final
	$(MAKE) --no-print-directory eco-step

# The ECO stage alone, on the final database as it stands
eco-step:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	$(LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco RDOQ_ECO_RESULTS=$(ECO_RESULTS)
	$(LATE) FLOW_VARIANT=$(ECO_VARIANT) SKIP_REPORT_METRICS=0 do-6_report do-gds

# Layout pictures of the placed and the final database
images:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen RDOQ_IMAGE_DB=$(RESULTS)/3_place.odb RDOQ_IMAGE_PNG=$(CURDIR)/doc/images/rdoq_placed.png \
	  $(OPENROAD) -no_splash -exit $(CURDIR)/flow/image.tcl
	if [ -f $(RESULTS)/6_final.odb ]; then \
	  QT_QPA_PLATFORM=offscreen RDOQ_IMAGE_DB=$(RESULTS)/6_final.odb RDOQ_IMAGE_PNG=$(CURDIR)/doc/images/rdoq_routed.png \
	    $(OPENROAD) -no_splash -exit $(CURDIR)/flow/image.tcl; fi

# Build to the repaired GDS, then run sign-off and the project's checks, and
# write the hand-off views
# Placement is built at the slow corner alone before the later stages take both.
# The flow runs at a fixed thread count, since its results repeat only at one.
# Sign-off and the own checks run side by side on the repaired database. Every
# check runs even after one has failed, and any failure fails the target.
SIGNOFF_FLOW_CORES ?= 14
SIGNOFF_CORES ?= 11
signoff: NUM_CORES = $(SIGNOFF_FLOW_CORES)
signoff:
	$(ORFS) place
	$(MAKE) --no-print-directory eco NUM_CORES=$(SIGNOFF_FLOW_CORES)
	status=0; \
	  $(MAKE) --no-print-directory place-check || status=1; \
	  $(MAKE) --no-print-directory check-floorplan || status=1; \
	  signoff run signoff/rdoq.toml -D results=$(ECO_RESULTS) --record -j $(SIGNOFF_CORES) > build/signoff.log 2>&1 & \
	  signoff_pid=$$!; \
	  $(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(ECO_VARIANT) || status=1; \
	  wait $$signoff_pid || status=1; \
	  $(MAKE) --no-print-directory views check-views || status=1; \
	  cat build/signoff.log; \
	  exit $$status

clean-flow:
	rm -rf $(BUILD_DIR)

-include ci.mk
include checks.mk
include views.mk

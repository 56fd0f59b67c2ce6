# Flow settings for rdoq

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_DIR := $(abspath $(FLOW_DIR))
PLATFORM_ASAP7 = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = rdoq
export DESIGN_NICKNAME = rdoq

# Design sources
export VERILOG_FILES = $(RDOQ_RTL)
export SDC_FILE = $(RDOQ_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --blackboxed-module ICGx1_ASAP7_75t_R

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_ASAP7)/lef/fakeram_256x64.lef \
                         $(PLATFORM_ASAP7)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_ASAP7)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_ASAP7)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The slow corner sets the mapping. LVT comes first, so flops, clock buffers and
# ties are LVT; RVT and SLVT are left to the resizer. The area script of ABC maps
# the add-compare-select loop about 280 ps shorter than the speed script.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_LIB_FILE = $(PLATFORM_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE :=
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 1
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_MEMORY_MAX_BITS = 65536
export RDOQ_CLOCK_GATE_MIN_FLOPS ?= 16
export RDOQ_MODULE_COUNT ?= 0

# Floorplan
# The outline is the one fixed at RTL freeze (specification, RTL freeze). Without DIE_AREA and CORE_AREA,
# flow/outline.tcl sizes it from the synthesized area by these settings.
export DIE_AREA = 0 0 263.466 188.190
export CORE_AREA = 1.35 1.35 262.116 186.840
export RDOQ_UTILIZATION ?= 53
export RDOQ_ASPECT ?= 1.4
# Placed cells and taps came to 2.24% over the synthesized area with setup repair (run place-h1r).
export RDOQ_PLACE_GROWTH ?= 0.024
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export PLACE_DENSITY ?= 0.62
export RDOQ_PLACE_MAX_FANOUT ?= 40
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# Setup repair after detailed placement
export RDOQ_PLACE_REPAIR ?= 1
export RDOQ_PLACE_REPAIR_TNS ?= 5
ifeq ($(RDOQ_PLACE_REPAIR),1)
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
endif

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_rc.tcl

# Corners after placement
# The Makefile sets RDOQ_CORNERS for the clock tree stage onwards, so placement
# keeps the slow corner alone. The macros have only a typical view, which serves
# both corners under the constraints' 10% derate.
ifneq ($(RDOQ_CORNERS),)
export CORNERS = $(RDOQ_CORNERS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TNS_END_PERCENT ?= 10
export SKIP_REPORT_METRICS ?= 1
endif

# Clock tree
# The hook after the tree reads the constraints again from RDOQ_CTS_SDC, since the
# flow drops SDC_FILE by then, and repairs setup and hold there.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RDOQ_CTS_SDC = $(RDOQ_SDC)
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export RDOQ_SETUP_MARGIN ?= 0
export RDOQ_HOLD_MARGIN ?= 10
# Delay cell and its assumed delay at FF for the scan inputs that hold repair leaves
export RDOQ_MEND_CELL ?= HB4xp67_ASAP7_75t_R
export RDOQ_MEND_STEP ?= 30
export RDOQ_REPAIR_TNS ?= 10
export RDOQ_BALANCE_STEP ?= 20
export RDOQ_BALANCE_LATE ?= 25
export RDOQ_BALANCE_BUFFER ?= BUFx2_ASAP7_75t_L
# A late clock gate that drives one buffer, which drives at most this many buffers,
# drives those itself (flow/balance.tcl); 0 leaves the gated trees as built. Off:
# on the placement of run n1 it gave 89 ICGx1 gates up to four buffers each, and
# after global routing one of them drove 35.5 fF at 554 ps of slew.
export RDOQ_BALANCE_COLLAPSE_FANOUT ?= 0
# Passes that take the tree builder's one-load delay buffers out ahead of late
# gates, and passes that move late gates up a level (flow/balance.tcl)
export RDOQ_BALANCE_TRIM_PASSES ?= 0
export RDOQ_BALANCE_ADVANCE_PASSES ?= 2
export RDOQ_MACRO_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_L
# Clock pin slew target at the slow corner, in ps, and the sizes the tree may take
export RDOQ_CLOCK_SLEW_TARGET ?= 55
# 1: the tree's own buffer and clock gate inputs are sized for that target too
export RDOQ_CLOCK_SLEW_TREE ?= 1
# Registers farther than this from their leaf buffer, in um, move to a nearer leaf
# of their branch or get a buffer of their own (flow/clock_reach.tcl); 0 leaves the
# tree as built. 40 um took every clock pin under 57 ps at the slow corner on global
# route parasitics (run grt-reach6), against 87.7 ps with the tree as built.
export RDOQ_CLOCK_SINK_REACH ?= 40
export RDOQ_CLOCK_REACH_BUFFER ?= BUFx4_ASAP7_75t_L
export RDOQ_CLOCK_SIZES ?= BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export HOLD_SLACK_MARGIN ?= 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export RDOQ_LAYER_ADJUSTMENT_M2 ?= 0.55
export RDOQ_LAYER_ADJUSTMENT_M3 ?= 0.40
export RDOQ_LAYER_ADJUSTMENT_M4 ?= 0.30
export RDOQ_LAYER_ADJUSTMENT_UPPER ?= 0.15

# Detailed routing converged to no violation after its seventh pass (run route-s2).
# The router runs passes 0 to DETAILED_ROUTE_END_ITERATION, so a route that has
# not converged stops after its fifteenth pass and is reported.
export DETAILED_ROUTE_END_ITERATION ?= 14

# Mend after global routing (grt_mend.tcl): tighter targets than the stage's own
# repair, since routed wires came out longer than the global-route estimate
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export RDOQ_MEND_SLEW_MARGIN ?= 20
export RDOQ_MEND_HOLD_MARGIN ?= 20

# ECO on the routed database: moves (all, vt for threshold-voltage swaps alone,
# or "vt insert" for the swaps and then delay cells) and margins on the routed
# parasitics. The vt mode with 5 ps of setup margin took run route-s2 from -8.2
# to +9.4 ps of setup and -0.17 to +2.8 ps of hold without touching a wire, and
# sign-off's slack passed (run eco-s2). On run m2v the swaps left two hold misses
# on paths with nothing to swap, and the delay cells mended them (hold +5.1, +6.2
# and +1.5 ps at SS, TT and FF), so the default adds them. Their route session
# leaves corner-to-corner spacing against the held wires unjudged (run m2v), so
# the router's rule check judges each round (flow/eco_route.tcl).
export RDOQ_ECO_MOVES ?= vt insert
export RDOQ_ECO_VT_ROUNDS ?= 4
export RDOQ_ECO_VT_SETUP_KEEP ?= 30
export RDOQ_ECO_SETUP_MARGIN ?= 5
export RDOQ_ECO_HOLD_MARGIN ?= 2
# Delay cells, by rising delay, for hold still below the insertion margin after
# the swaps, and the most in front of one pin. The insertion margin stands above
# the swap margin because the typical corner, which sign-off also judges, is not
# timed here, and rerouting a cell's input net moves its other loads' timing.
export RDOQ_ECO_INSERT_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export RDOQ_ECO_INSERT_MARGIN ?= 5
export RDOQ_ECO_INSERT_CHAIN ?= 3
# Rounds of the route session: each held signal net that the router's rule check
# finds in a marker with a rerouted net is routed again with them in the next
# round, and a corner marker against a held clock net blocks its gap.
export RDOQ_ECO_DRC_ROUNDS ?= 5
# Spread of register clock arrivals at the slow corner, in ps, that the ECO's
# clock swaps aim at (0: off), and their rounds. The skew check allows 80 ps at
# SS; the margin covers the ECO's own extraction and the typical corner.
export RDOQ_ECO_SKEW_TARGET ?= 70
export RDOQ_ECO_SKEW_ROUNDS ?= 20

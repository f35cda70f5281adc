# TXLC flow settings

TXLC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(TXLC_ROOT)/flow

export DESIGN_NAME = txlc
export DESIGN_NICKNAME = txlc
export PLATFORM = asap7
export NUM_CORES ?= 8

# Design
export VERILOG_FILES ?= $(addprefix $(TXLC_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TXLC_ROOT)/design.json))
export SDC_FILE = $(TXLC_ROOT)/constraints/func.sdc
export ADDITIONAL_LEFS = $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# Map at the slow corner with LVT first, so flip-flops and clock buffers are
# LVT. ABC's area script maps for delay here: a lane stage came out about
# 290 ps faster than with the speed script. The stock adder map (FAx1, HAxp5)
# and Yosys's own ABC pass give slower products still.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
# The macro placer still runs after the macro script and stops on a macro
# whose halo leaves the core, so the keep-outs are the script's own blockages.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Spare cells go in after the chains are stitched, so that no spare joins a
# chain, and ahead of the first repair, fixed and dont_touch
export PRE_RESIZE_TCL = $(FLOW_DIR)/spare_cells.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree
# Timing from the clock tree on uses both corners: setup at SS, hold at FF.
# The Makefile passes CORNERS from this stage on, so the earlier stages keep
# their single slow corner.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export TXLC_SDC = $(TXLC_ROOT)/constraints/func.sdc
export TXLC_SHIFT_SDC = $(TXLC_ROOT)/constraints/shift.sdc
# Sink clusters of 24 within 45 um keep each leaf buffer under the 60 ps
# clock pin slew at TT. Clusters of 40 within 80 um reached 77.8 ps on a leaf
# spread over 100 um in the capture zone. The tree's own rule is left off,
# because repair_timing can stop with ODB-0445 on nets that carry one;
# cts_finish.tcl gives the trunk its rule after repair.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 45 -distance_between_buffers 60 -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL -apply_ndr none
# The SDC is read again and timing repaired in cts_finish.tcl, once the
# port budgets follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
# A margin of 20 ps took 6,100 hold buffers against 4,300 at 15 ps and put
# the block over 57,200 placed cells. The routed repair stage covers what the
# routed parasitics and a top still take from hold.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5
export SKIP_REPORT_METRICS = 1

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl
# grt_electrical.tcl scales the slew that each wire adds past its driver by
# the ratio that turns run R17's 112-load read select at its worst load into
# its routed slew (SS: 111.6 ps at the driver and 222.7 ps at the load on the
# global route against 320.6 ps routed, FF: 49.2, 222.3 and 341.5 ps). It
# holds the load of each driver to its limit, as that net's routed wire came
# out lighter than the estimate (16.2 fF against 19.5 fF).
export GRT_WIRE_SLEW_RATIO_SLOW = 1.89
export GRT_WIRE_SLEW_RATIO_FAST = 1.69
export GRT_CAPACITANCE_RATIO = 1.0
export GRT_CHECK_COUNT = 10000

# Detailed route and fill
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_prepare.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# Routed repair
# When a setup or hold slack lies below these margins on the extracted
# parasitics, the routed repair repairs to them and reroutes the changed
# cells' nets with every other wire held. Hold is repaired to 5 ps, which a
# top takes from the block.
export ECO_HOLD_MARGIN = 5
export ECO_SETUP_MARGIN = 0
# The stage first balances each clock's flip-flops on the extracted
# parasitics by threshold swaps of clock cells, to 5 ps inside the clock
# check's 30 ps where the swaps reach.
export ECO_CLOCK_SKEW_GOAL = 25

# Leakage recovery
# Logic cells then move to the slower threshold flavor of the same layout
# (SLVT to LVT, LVT to RVT) while setup at SS keeps this margin and hold at
# FF keeps ECO_HOLD_MARGIN, in both modes. Clock cells keep the flavors
# that the clock balance gave them, and no wire moves.
export LEAKAGE_SETUP_MARGIN = 20

# Final
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY = fakeram.*

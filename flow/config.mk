export PLATFORM = asap7
export DESIGN_NAME = balsamroot
export DESIGN_NICKNAME = balsamroot

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
include $(PROJECT_ROOT)/tools/tools.mk

export OPENROAD_EXE = $(PNR_EXE)
export NUM_CORES = 8

# synthesis, done before the flow
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FLOORPLAN_PLAN = $(FLOW_BUILD)/floorplan/plan.tcl
include $(FLOW_BUILD)/floorplan/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/clock_muxes.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/channel_mouths.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/channel_mouths_release.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl
# scan_en waits on its port net through global placement, and its tree is built on the result
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export PLACE_DENSITY = 0.62
# Timing-driven global placement keeps the buffers and sizes of its own repair passes, which made
# 9,311 of the 22,703 cells that the layout added (record 063, the packet port's readout first),
# on placements that the later steps move again. It weights the nets by timing and leaves the
# netlist alone; the repair after placement buffers for slew and load on the final places.
export GPL_KEEP_OVERFLOW = 0
export SKIP_REPORT_METRICS = 1

# clock trees
export FLOW_DIR
export CONSTRAINTS_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/shift.sdc
export SHIFT_LANE_ENDS_TCL = $(PROJECT_ROOT)/tools/shift_lane_ends.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_Y = 66
export CLOCK_TRUNK_ROUTING_TCL = $(PROJECT_ROOT)/tools/trunk_routing.tcl
export CTS_MAX_SKEW = 40
# a lane tree's leaf buffer drives at most this many registers of its column
export LANE_LEAF_SIZE = 24
export LANE_LEAF_MASTER = BUFx6f_ASAP7_75t_SL
# controller input registers and SRAM clock pins arrive this much before the mean register, in ps
export CONTROLLER_INPUT_ADVANCE = 15
export SRAM_CLOCK_ADVANCE = 20
# one BUFx6f leaf buffer of a register group at the slow corner, in ps
export CLOCK_LEAF_STEP = 20
# In shift the core registers got ck_scan 110 ps (FF) after the lane registers with one stage;
# five stages of about 25 ps bring them level.
export SCAN_LANE_DELAY = 5
# one BUFx4 delay buffer is 22 to 24 ps at the slow corner after extraction
export CLOCK_TAP_STEP = 23
export CLOCK_TAP_MARGIN = 20
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# timing repair
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
# The hold repair also keeps slack in hand at ends that already meet its margin. Told to mend only
# the ends that miss it, it left hold at FF at +1.7 ps in func and +2.2 ps in shift at sign-off
# (run 065), under the margin that a block keeps for flat timing at the top, so it keeps that
# slack.

# global route
# the repairs on the global routes are flow/grt_repair.tcl's, which keeps the lane capture inputs
# out of the hold repair
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
# repair_design leaves room for the wires that extraction finds longer than the estimate
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# detailed route
# the kit has no antenna rules
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# hold eco
export ECO_HOLD_MARGIN = 10
# BUFx2 in RVT is about 15 ps at SS and 7 ps at FF
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_STEP_SLOW = 15
export ECO_HOLD_STEP_FAST = 7
# the core tree's skew target is 80 ps at SS; branches later than this behind the earliest sink
# get stronger buffers, and the rest is left for the extraction after the ECO
export ECO_CLOCK_SKEW = 70
# the tree's own leaf size at its branch points
export ECO_CLOCK_CELL = BUFx12f_ASAP7_75t_SL

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# Greenfly-MECC, ASAP7 implementation settings

MECC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MECC_FLOW := $(MECC_ROOT)/flow
export MECC_ROOT

export DESIGN_NAME = mecc
export DESIGN_NICKNAME = mecc
export PLATFORM = asap7

MECC_RTL ?= $(MECC_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(MECC_RTL)/*.sv))
export SDC_FILE = $(MECC_ROOT)/constraints/mecc.sdc
export MECC_SCAN_SDC = $(MECC_ROOT)/constraints/mecc_scan.sdc

# SRAM macros
MECC_MACROS = fakeram7_64x256 fakeram_256x64
MECC_MACRO_LIBS = $(foreach macro,$(MECC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MECC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MECC_MACRO_LIBS)

# Libraries and corners
# The platform synthesizes at its fast corner unless told otherwise. LVT is
# named first, so it gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MECC_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MECC_MACRO_LIBS)

# Synthesis
POSITIONS_PER_CYCLE ?= 5
export VERILOG_TOP_PARAMS = POSITIONS_PER_CYCLE $(POSITIONS_PER_CYCLE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(MECC_FLOW)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
# Every unit keeps its instance name, so that counts and paths can be read
# per unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export POST_SYNTH_TCL = $(MECC_FLOW)/post_synth.tcl
export MECC_CLOCK_GATE_MIN_FLOPS = 4
export MECC_CLOCK_GATE_MAX_FLOPS = 32
export MECC_UNGATED_REGISTERS ?=

# Floorplan
export MECC_CORE_UTILIZATION = 54
export MECC_CORE_ASPECT = 1.5
export MECC_CORE_MARGIN = 2.16
export MECC_MACRO_EDGE = 8
export MECC_MACRO_HALO = 2
export MECC_PIN_BLOCKAGE = 8
export MECC_MID_GAP = 25
export MECC_TABLE_CHANNEL = 10
export PRE_FLOORPLAN_TCL = $(MECC_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(MECC_FLOW)/scan_swap.tcl
export FOOTPRINT_TCL = $(MECC_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MECC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MECC_FLOW)/layer_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export MAX_CLK_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(MECC_FLOW)/fastroute.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MECC_FLOW)/scan_stitch.tcl
# Routing added about 3.4% to the load of the clock-gate enable nets over
# placement estimates, and one output ended 0.14 fF over its limit in run 10.
export CAP_MARGIN = 10
# Run 11's routed slews read up to 9% over the estimates that repair saw,
# on the cloned gates' enable nets.
export SLEW_MARGIN = 15
# Hold is repaired to 5 ps because the flow times both corners in one session
# while sign-off times each alone. A margin of 20 ps put 13,544 endpoints
# below it after the tree, most of them only inside the margin, and the
# repair would have taken hours and thousands of buffers.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The tree is our own (flow/clock_leaves.tcl, flow/clock_top.tcl), built in
# PRE_CTS_TCL and sized against the Liberty tables, as derived under Clocks
# in the floorplan document. The tree builder then finds only the port nets,
# each with a port buffer as its one load, and adds nothing.
export PRE_CTS_TCL = $(MECC_FLOW)/cts_setup.tcl
export CTS_ARGS = -clk_nets {clk ring_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MECC_FLOW)/post_cts.tcl
export MECC_CLOCK_LEAF_SINKS ?= 16
export MECC_CLOCK_LEAF_LOAD ?= 16
export MECC_CLOCK_LEAF_DELAY ?= 40
export MECC_CLOCK_BOTTOM_FANOUT ?= 16
export MECC_CLOCK_BOTTOM_LOAD ?= 30
export MECC_CLOCK_TOP_FANOUT ?= 12
export MECC_CLOCK_TOP_HALVINGS ?= 2
export MECC_SRAM_CLOCK_EARLY ?= 15
export MECC_SRAM_CLOCK_TAP ?= 0
export MECC_CLOCK_TOP_STYLE ?= htree
export MECC_CLOCK_HTREE_DEPTH ?= 2
export MECC_CLOCK_NDR ?= 1
# Most load (fF) of one driver at an H-tree tap, wire and bottom buffers'
# inputs. A tap with more is split into drivers of its own at its site
# (flow/clock_top.tcl, mecc_clock_tap_groups). At 40, 7 of the 16 taps of
# clk split in two, and the routed tree on release run 19's placement read
# 46.0 ps of global and 71.7 ps of OCV skew at SS, against 56.1 and 81.8
# ps without the split (runs/20-tap-split.rst).
export MECC_CLOCK_TAP_LOAD ?= 40
export MECC_CLOCK_WIRE_UPPER ?= 0.0122 0.130
export MECC_CLOCK_WIRE_LOWER ?= 0.0122 0.162
export MECC_CLOCK_PORT_BUFFER = BUFx16f_ASAP7_75t_L
export MECC_POST_CTS_REPAIR ?= 1
export MECC_SETUP_REPAIR_ITERATIONS ?= 120
export SKIP_LAST_GASP ?= 1

# Routing
# Timing is repaired after the tree, on placement parasitics. Global route
# only routes, which keeps a pass to GDS within a few hours, and the
# repair on routed parasitics is an ECO stage of its own.
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_FILLCELL_TCL = $(MECC_FLOW)/scan_names.tcl

# Reports
export PRE_FINAL_REPORT_TCL = $(MECC_FLOW)/layer_rc.tcl
export SKIP_REPORT_METRICS ?= 1

# ----------------------------------------------------------------------------
# config.mk : OpenROAD-flow-scripts settings for orlop_iecc
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow
MACRO_DIR    := $(FLOW_HOME)/platforms/asap7
MACROS       := fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME     = orlop_iecc
export DESIGN_NICKNAME = orlop_iecc
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE       = $(FLOW_DIR)/flow.sdc
export FLOW_SDC       = $(FLOW_DIR)/flow.sdc
export FUNCTIONAL_SDC = $(PROJECT_ROOT)/constraints/func.sdc

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_DIR)/lib/NLDM/$(macro).lib)

# fakeregfile has no layout of its own
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Libraries and corners
# ============================================================================
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 889

# ============================================================================
# Floorplan
# ============================================================================
# Outline fixed at RTL freeze: 45% utilization of the frozen netlist at a
# width to height ratio of 1.1, with 1.08 um from the die edge to the core.
export DIE_AREA           = 0.000 0.000 305.640 278.100
export CORE_AREA          = 1.080 1.080 304.560 277.020
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Drop the synthesis buffers instead of repairing timing before placement.
# Without wires that repair only resizes, and on this netlist it ran for hours.
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl

# ============================================================================
# Clock tree
# ============================================================================
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# cts_pre.tcl builds the trunk to clock_core and makes the clock gates and
# leaf buffers the last stage, so the tree is built on clock_core alone. The
# root nets get no non-default rule, since timing repair with the router's
# edge counts failed on such nets (run r1, GRT-0228). Each tree stage drives
# a few buffers over a short wire, where BUFx12f is 4 to 5 ps faster than
# BUFx24 at SS. A buffer at least every 80 um takes the tree from 7 or 8
# stages to 5 or 6 (run t1).
export CTS_ARGS               = -clk_nets clock_core -sink_clustering_enable \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets \
  -distance_between_buffers 80 -buf_list {BUFx12f_ASAP7_75t_SL} -apply_ndr none
export HOLD_SLACK_MARGIN      = 15
# Leaf drivers that the tree clocks more than this before the latest get a
# delay buffer ahead of them (cts_post.tcl), in ps of late arrival at SS.
export CTS_SKEW_WINDOW        = 70

# ============================================================================
# Global route
# ============================================================================
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
# The tree is estimated on M6 and M7 at every stage before routing
# (parasitics.tcl), so route it there.
export MIN_CLK_ROUTING_LAYER   = M6
# grt_post.tcl repairs slew and capacitance in place of the flow, and
# grt_repair.tcl repairs timing in a step of its own, through the worst tenth
# of the failing endpoints.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_post.tcl
export TNS_END_PERCENT         = 10
# Slew margin (percent) of the electrical repair at this stage, for the gap
# between these estimates and the extracted wires (grt_post.tcl).
export GRT_SLEW_MARGIN         = 30
# Layer assignment weighs resistance for the tenth of the nets with the least
# slack. Without it, setup before repair was -196.0 ps on 1,644 endpoints, and
# with it -59.2 ps on 600 (runs r2 and r2b).
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 \
  -critical_nets_percentage 10 -verbose
# Nets that the electrical repair after global route leaves as they are,
# because the router's reroute of them stopped the stage (grt_post.tcl)
export GRT_REPAIR_KEEP_NETS    = u_check_cache/_073998_

# ============================================================================
# Detailed route
# ============================================================================
# The ASAP7 technology LEF has no antenna rules, so the repairs after global
# and detailed route find nothing here and add no diodes.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The macro grids' M6 straps are thinned before the router starts
# (route_pre.tcl): pairs of grid name and M6 pitch in um. The register file
# grid goes from 1.35 to 2.70 um and the SRAM grid from 2.70 to 5.40 um, the
# core pitch. The static drop analysis of run f1g gave the worst drop at the
# register files as 7.3 mV (VDD) and 8.8 mV (VSS), and at the SRAMs as 4.7 and
# 5.9 mV, against 15.2 and 10.0 mV at the cells, which are unchanged.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export ROUTE_PDN_M6_PITCH   = regfile 2.70 sram 5.40

# A bound on the router's time. Violations left after the last iteration
# stand in the routing check of the sign-off run.
export DETAILED_ROUTE_END_ITERATION = 30

# The platform's filler cells close the rows. It has no metal fill rules, so
# density fill stays off.
export USE_FILL = 0

# ============================================================================
# Reports
# ============================================================================
export SKIP_REPORT_METRICS = 1

# ============================================================================
# ECO
# ============================================================================
# Setup repair on the routed database by Vt swaps alone (flow/eco.tcl).
# Margins are in ps. Swapped cells are timed on the extracted wires, whose
# pin loads change a little with the swap, so the setup margin keeps a few
# ps. A cell is not swapped where a hold path through it has less than the
# hold guard. The SLVT share limit (percent of cells) stays under the 25% of
# the specification, which scripts/check_cells.py checks.
export ECO_SETUP_MARGIN = 5
export ECO_SETUP_ROUNDS = 20
export ECO_SETUP_PATHS  = 1000
export ECO_HOLD_GUARD   = 10
export ECO_SLVT_SHARE   = 24

# ============================================================================
# Hold
# ============================================================================
# Routed hold repair and its checks (flow/hold_route.tcl, flow/hold_check.tcl)
# time the typical corner too, as sign-off does.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Margin (ps) of the repair over the extracted wires of the new nets, and the
# delay cell for endpoints that repair_timing leaves
export HOLD_ROUTE_MARGIN = 5
export HOLD_ROUTE_CELL   = HB1xp67_ASAP7_75t_L

# pcec layout settings

export DESIGN_NAME = pcec
export DESIGN_NICKNAME = pcec
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# Inputs
# The synthesized netlist and its constraints are put in place by the project
# Makefile, which runs synthesis itself.
export SDC_FILE = $(PROJECT_DIR)/constraints/pcec_func.sdc
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Corners
# Placement repairs setup only, so the stages up to placement read the slow
# corner alone. The clock tree and later stages set CORNERS = slow fast.
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS ?=
export HOLD_SLACK_MARGIN = 0.1
# Repair slew to 10% under the limit. Sign-off extracts the wires afresh and
# read 0.610 ns on two nets that the flow's own extraction had at 0.6.
export SLEW_MARGIN = 10

# Layers
# TopMetal2 belongs to the chip, so signals and supply pins stop at TopMetal1.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# Floorplan
# Die and core from the first synthesis (Floorplan, "Die size"). The
# core is inset by ten sites and two rows on each side.
export DIE_AREA = 0 0 2081.76 1598.94
export CORE_AREA = 4.80 7.56 2076.96 1591.38
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# Scan chains are stitched after the first placement, so that each chain
# follows the flops' positions. The pins are placed only after that, because
# the flow skips the first placement once every pin has its place.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree
# Leaves drive 8 pins at most, the library's fanout limit, which holds on
# clock nets too. Up to 1000 um between buffers keeps the trunk to a few
# strong levels and the insertion delay inside 2.7 ns with the units' gates
# above their own gates (Floorplan, "Clock tree"). At 600 um the tree took
# 13 levels and 2.84 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 1000
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUFFER) -apply_ndr none $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/pcec_func.sdc

# Routing
export CLOCK_TRUNK_LAYERS = Metal4-Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
# Release 1.1 signed off with +0.451 ns of setup slack. Global route repairs
# setup to that slack before power recovery, which keeps it on every path.
export RECOVER_POWER_SETUP_MARGIN = 0.45
export ROUTE_SLEW_MARGIN = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------
# common.mk    ASAP7 flow settings shared by both levels
# ----------------------------------------------------------------------
# Included by each level's config.mk, which sets LLR_LEVEL_DIR first.

export LLR_FLOW_DIR := $(abspath $(LLR_LEVEL_DIR)/..)
LLR_REPO_DIR  := $(abspath $(LLR_FLOW_DIR)/..)

export PLATFORM              = asap7
export DESIGN_NICKNAME       = $(DESIGN_NAME)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
export VERILOG_FILES        := $(filter-out $(LLR_BLOCK_SOURCES),$(addprefix $(LLR_REPO_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LLR_DESIGN_JSON))))
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        =

# Map and size at the slow corner. Flops and clock buffers come from the
# first Vt named.
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT

# DONT_USE_CELLS is given on make's command line by mk/flow.mk, because
# the platform assigns it after this file: the platform's list plus
# DFFHQx4, so that every flop maps to DFFHQN, which has a scan twin.

# ----------------------------------------------------------------------
# Timing corners
# ----------------------------------------------------------------------
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(LLR_SLOW_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(LLR_FAST_LIBS)

# ----------------------------------------------------------------------
# Floorplan and scan
# ----------------------------------------------------------------------
export LLR_FLOW_TCL          = $(LLR_FLOW_DIR)/tcl
export LLR_BANK_LEF          = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export LLR_BANK_CHANNEL      = 10.0
export LLR_SCAN_CHAINS       = 8
export LLR_LOCKUP_CELL       = DLLx1_ASAP7_75t_R
export LLR_SCAN_MAIN_CLOCK   = core_clk
export LLR_SYNC_FIRST_STAGE  = *.stage_first*

# Longest scan hop (um) that the chain reorder after the tree may make,
# the hop check's 175 um less a margin for the legalization that follows.
# Flops moved at most 1.08 um between placement and the routed slice.
export LLR_SCAN_HOP_LIMIT    = 175.0
export LLR_SCAN_HOP_MARGIN   = 5.0

export PRE_FLOORPLAN_TCL     = $(LLR_LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(LLR_FLOW_TCL)/scan_swap.tcl
export PDN_TCL               = $(LLR_LEVEL_DIR)/pdn.tcl

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(LLR_LEVEL_DIR)/pins.tcl
export IO_PLACER_H           = M4
export LLR_PIN_LAYERS        = M3 M5
export IO_PLACER_V           = $(LLR_PIN_LAYERS)
export POST_GLOBAL_PLACE_TCL = $(LLR_FLOW_TCL)/scan_stitch.tcl
export LLR_SCAN_ORDER_FILE   = $(REPORTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(LLR_FLOW_TCL)/supply_connect.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Timing repair after the tree runs in the POST hook, once the SDC has
# put the port budgets on the built tree.
export PRE_CTS_TCL           = $(LLR_FLOW_TCL)/cts_pre.tcl
export POST_CTS_TCL          = $(LLR_FLOW_TCL)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1


# Flat timing reads hold inside a block a few ps worse than the block
# alone, so repair keeps this margin (ps).
export HOLD_SLACK_MARGIN    ?= 10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(LLR_FLOW_TCL)/grt_pre.tcl
export LLR_GRT_LIMIT_MARGIN = 10

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(LLR_FLOW_TCL)/final_pre.tcl

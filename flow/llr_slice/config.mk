# ----------------------------------------------------------------------
# config.mk    Slice top llr_slice, ORFS design configuration
# ----------------------------------------------------------------------
LLR_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME           = llr_slice
LLR_DESIGN_JSON              = $(LLR_LEVEL_DIR)/../../design.json
LLR_BLOCK_SOURCES            = $(LLR_REPO_DIR)/rtl/llr_port.sv
include $(LLR_LEVEL_DIR)/../common.mk

LLR_SLICE_SDC               ?= $(LLR_REPO_DIR)/constraints/llr_slice.func.sdc
export LLR_FUNC_SDC          = $(LLR_SLICE_SDC)
export SDC_FILE              = $(LLR_LEVEL_DIR)/flow.sdc
export LLR_FLOW_SDC          = $(LLR_LEVEL_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Repair margins
# In release run 1 the repair after global routing left one data net at
# 327.2 ps of slew against 320 ps under a 10% margin. Hold keeps the
# common 10 ps: at 20 ps the tree stage of release run 2 inserted 5,326
# hold buffers (449 at 10 ps in release run 1), and the slice's hold
# buffers took 10.99% of its cell area against the 10% budget. The ECO
# mends hold on the extraction instead.
export LLR_GRT_LIMIT_MARGIN  = 25

# The ECO splits long clock leaves after the hold fix has timed them
# unrouted. On release run 1's routed base the fix brought FF hold to
# -0.9 ps, and the routed split leaves of the status registers then read
# -2.1 ps, so the fix aims 8 ps above zero here.
export LLR_ECO_HOLD_TARGET   = 8

# ----------------------------------------------------------------------
# Hardened partition and store banks
# ----------------------------------------------------------------------
# The partition's views are its hand-off views (LLR_PORT_VIEWS), written
# one corner a session. Synthesis keeps llr_port a black box: its RTL top
# is left out, so the Liberty cell stands for it.
LLR_PORT_VIEWS              ?= $(LLR_REPO_DIR)/build/handoff/llr_port
export LLR_BANK_MASTER       = fakeram7_256x256
export SYNTH_BLACKBOXES      = llr_port
export ADDITIONAL_LEFS       = $(LLR_BANK_LEF) $(LLR_PORT_VIEWS)/llr_port.lef
export ADDITIONAL_GDS        = $(LLR_REPO_DIR)/build/flow/llr_port/results/asap7/llr_port/base/6_final.gds
export ADDITIONAL_LIBS       = $(PLATFORM_DIR)/lib/NLDM/$(LLR_BANK_MASTER).lib $(LLR_PORT_VIEWS)/llr_port_slow.lib
export LLR_SLOW_LIBS         = $(PLATFORM_DIR)/lib/NLDM/$(LLR_BANK_MASTER).lib $(LLR_PORT_VIEWS)/llr_port_slow.lib
export LLR_FAST_LIBS         = $(PLATFORM_DIR)/lib/NLDM/$(LLR_BANK_MASTER).lib $(LLR_PORT_VIEWS)/llr_port_fast.lib

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# Least widths of the strips; each is rounded up to the row and M4 grid
# and must stay at most 10 um.
export LLR_SOUTH_STRIP       = 8.0
export LLR_STORE_CHANNEL     = 6.0
export LLR_NORTH_STRIP       = 6.0
export MACRO_PLACEMENT_TCL   = $(LLR_LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export LLR_MACRO_HALO        = $(MACRO_ROWS_HALO_X)

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
export LLR_SUPPLY_PIN_LAYER  = M9

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export PRE_RESIZE_TCL        = $(LLR_LEVEL_DIR)/resize_pre.tcl
export PRE_DETAIL_PLACE_TCL  = $(LLR_LEVEL_DIR)/strip_cells.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Own core trunk and column branches ahead of the tree builder, then
# padding of the branches to the partitions' flops (LLR_BANK_LEAD ps
# earlier at the bank clock pins).
export PRE_CTS_TCL           = $(LLR_LEVEL_DIR)/clock_tree.tcl
export POST_CTS_TCL          = $(LLR_LEVEL_DIR)/clock_balance.tcl
export LLR_TRUNK_BUFFER      = BUFx24_ASAP7_75t_L
export LLR_BRANCH_BUFFER     = BUFx4_ASAP7_75t_L
export LLR_BANK_BUFFER       = BUFx12f_ASAP7_75t_L
export LLR_STORE_BUFFER      = BUFx12f_ASAP7_75t_L
export LLR_SPLIT_BUFFER      = BUFx12f_ASAP7_75t_L
export LLR_SPLIT_SLEW        = 70
export LLR_SPLIT_SPAN        = 40
export LLR_BANK_LEAD         = 20
export LLR_PAD_LIMIT         = 40
export LLR_PORT_BUFFER       = BUFx4_ASAP7_75t_L
export LLR_PORT_LATENCY_FILE = $(LLR_PORT_VIEWS)/llr_port_latency.tcl

# Early derate of data net delays in the tree step's repair only, for
# the long nets that the placement estimate makes too slow
export LLR_TREE_HOLD_NET_DERATE = 0.80

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Share of each layer's tracks kept from global routing
export LLR_GRT_RESERVE       = M2-M7 0.10

# ----------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------
# Clock-pin slew is judged at TT on the routed tree (ps), and leaves with
# a pin over the limit less the margin are split.
export LLR_CLOCK_SLEW_LIMIT     = 60
export LLR_CLOCK_SLEW_MARGIN    = 5
export LLR_TYPICAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/$(LLR_BANK_MASTER).lib $(LLR_PORT_VIEWS)/llr_port_typical.lib

# Free sites each side of a new cell, routing rounds and passes a round
export LLR_ECO_PAD_SITES        = 1
export LLR_ECO_ROUTE_ROUNDS     = 3
export LLR_ECO_ROUTE_ITERATIONS = 12

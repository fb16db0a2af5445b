# ----------------------------------------------------------------------
# config.mk    Port partition llr_port, ORFS design configuration
# ----------------------------------------------------------------------
LLR_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME           = llr_port
LLR_DESIGN_JSON              = $(LLR_LEVEL_DIR)/../../designs/llr_port.json
include $(LLR_LEVEL_DIR)/../common.mk

LLR_PORT_SDC                ?= $(LLR_REPO_DIR)/constraints/llr_port.func.sdc
export LLR_FUNC_SDC          = $(LLR_PORT_SDC)
export SDC_FILE              = $(LLR_LEVEL_DIR)/flow.sdc
export LLR_FLOW_SDC          = $(LLR_LEVEL_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The outline is the bank pair's width by the height that puts the scan
# netlist at this utilization (floorplan.tcl), and at most the rows of the
# outline frozen with the RTL (76.464 x 123.120 um).
export LLR_UTILIZATION       = 0.62
export LLR_FROZEN_ROWS       = 452

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
export LLR_SUPPLY_PIN_LAYER  = M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# A few points over the scan netlist's 62.7%, so that cells spread evenly
# and the tree and hold buffers find room where they land. At 0.70 the
# placer left the edges empty and the middle reached 90 to 100% after the
# tree.
export PLACE_DENSITY         = 0.66

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
export PRE_CTS_TCL           = $(LLR_LEVEL_DIR)/clock_pre.tcl
export POST_CTS_TCL          = $(LLR_LEVEL_DIR)/clock_post.tcl
export LLR_PORT_BUFFER       = BUFx4_ASAP7_75t_L

# Each clock gate is copied for every group of up to 16 of its registers
# within 40 um (width plus height), and each copy drives its group through
# one buffer (clock_pre.tcl).
export LLR_GATE_BUFFER       = BUFx6f_ASAP7_75t_L
export LLR_GATE_GROUP        = 16
export LLR_GATE_SPAN         = 40

# Buffers in series that align the gated and free registers of a clock
# (clock_balance.tcl)
export LLR_PAD_BUFFER        = BUFx4_ASAP7_75t_L
export LLR_PAD_LIMIT         = 8

# The trunk feeds registers and gate copies alike, from BUFx8 leaves of up
# to 16 sinks within 60 um and BUFx12f branches.
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets \
                               -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                               -root_buf BUFx12f_ASAP7_75t_L \
                               -sink_clustering_size 16 -sink_clustering_max_diameter 60 \
                               -macro_clustering_size 8 -macro_clustering_max_diameter 40

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# Share of each layer's tracks kept from global routing. A flat quarter
# overflowed the north-west corner, and a flat 10% left detailed routing
# stuck near 10,000 violations on M2 to M5 while M6 carried 3% of the
# wire. Lower layers keep more, so that long wires go up.
export LLR_GRT_RESERVE       = M2 0.30 M3 0.10 M4 0.10 M5 0.05 M6 0.05

# Slew and capacitance margin of the repair after global routing, in
# percent (common.mk gives 10). In release run 1 the scan-enable net
# behind a BUFx24 reached 16 to 24 clock-gate SE pins at 327.9 and
# 344.9 ps on the routed extraction, against the 320 ps limit, after the
# repair had held it under 288 ps on its estimate: the estimate read
# that wire about 20% light.
export LLR_GRT_LIMIT_MARGIN  = 25

# Detailed routing runs to the router's own end. Its earlier cut after
# passes 0 and 1 left 6,977 markers in run llr_port_route_4, most of them
# where the tree builder had stacked the window's clock gates; the gate
# copies removed that spot (record llr_port_cts_4).

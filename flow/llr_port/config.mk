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
# netlist at this utilization (floorplan.tcl).
export LLR_UTILIZATION       = 0.62

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
export LLR_SUPPLY_PIN_LAYER  = M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
export PLACE_DENSITY         = 0.70

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

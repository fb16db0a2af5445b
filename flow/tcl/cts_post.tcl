# ----------------------------------------------------------------------
# cts_post.tcl    Port budgets on the built tree, then timing repair
# ----------------------------------------------------------------------

# Chains by clock leaf, ahead of hold repair
source $::env(LLR_FLOW_TCL)/scan_reorder.tcl

# The SDC puts each port delay on the mean clock arrival of the registers
# once the tree is built, so it is read again here. ORFS has unset
# SDC_FILE by this stage, so the level passes the path as LLR_FLOW_SDC.
set ::clock_tree_built 1
source $::env(LLR_FLOW_SDC)
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper

detailed_placement
check_placement -verbose

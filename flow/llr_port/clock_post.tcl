# ----------------------------------------------------------------------
# clock_post.tcl    Partition tree step: balance, repair, scan buffers
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

source $::env(LLR_FLOW_TCL)/cts_post.tcl

# Scan outputs and the test mode net, which the flow's repair passes by.
# This follows the chain reorder, which can change each chain's last flop.
source $::env(LLR_FLOW_TCL)/port_repair.tcl

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# resize_pre.tcl    Test mode net freed for placement repair
# ----------------------------------------------------------------------

# The SDC holds test_mode at 0, and repair_design leaves a constant net
# alone. The net reaches every partition's test_mode pin, so its case is
# lifted for this session's repair only. The resize stage writes no SDC.
unset_case_analysis [get_ports test_mode]

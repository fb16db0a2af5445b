# ----------------------------------------------------------------------
# handoff_views.tcl    Liberty view of one corner
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' once for each corner (CORNERS holds one), after
# handoff_extract.tcl. LLR_HANDOFF_SOURCE is the folder of the final
# database and its SDC, LLR_HANDOFF_DIR the folder of the views and
# LLR_RESET_PINS the level's reset ports.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set source $::env(LLR_HANDOFF_SOURCE)
set out    $::env(LLR_HANDOFF_DIR)

# write_timing_model counts each input's driving cell into the view, where
# the level above adds its own, so the flow's SDC is read without it.
set handle [open $source/6_final.sdc]
set lines  [split [read $handle] "\n"]
close $handle
set view_sdc $out/${design}_views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $handle

read_db $source/6_final.odb
read_sdc $view_sdc
file delete $view_sdc

# Reset ports
# The SDCs leave out the hold check of each reset port, whose release is
# asynchronous at this level, and the views would then have no removal
# check. The level above may release them on its clock, so the views keep
# both checks.
unset_path_exceptions -hold -from [get_ports $::env(LLR_RESET_PINS)]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/${design}_$corner.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing is updated first: written straight after read_spef, the
# partition's clock-to-output came out 14 ps short at the slow corner.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -scene $corner $out/${design}_$corner.lib

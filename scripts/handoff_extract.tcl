# ----------------------------------------------------------------------
# handoff_extract.tcl    Parasitics of one corner, and the abstract LEF
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' once for each corner (CORNERS holds one).
# LLR_HANDOFF_SOURCE is the folder of the final database, LLR_HANDOFF_DIR
# the folder that the views go to.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set out    $::env(LLR_HANDOFF_DIR)

read_db $::env(LLR_HANDOFF_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Abstract
# Written ahead of extraction, which rewrites the wires that it reads
if { $::env(LLR_HANDOFF_LEF) } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# Parasitics
# The kit has one rule set, so every corner's file holds the same RC, as
# in sign-off's own extraction. A timing view written in this session
# after extraction differs from one written from the SPEF, so the views
# are written in a session of their own.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef

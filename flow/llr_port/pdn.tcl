# ----------------------------------------------------------------------
# pdn.tcl    Partition grid: rails, M5 and M6 straps, M6 supply pins
# ----------------------------------------------------------------------
# The slice feeds the partition from M7 through the M6 straps, which are
# the block's supply pins. M6 straps run east to west across the whole
# outline, so every copy in the row meets the same M7 straps.

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name partition -voltage_domains CORE -pins $::env(LLR_SUPPLY_PIN_LAYER)

add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Straps every 10.8 um, the pitch of the slice's M7. At 5.4 um the via
# stacks from the rails up to M5 took M3 and M4 tracks at every second
# um of the block, and detailed routing left 2.3 times the usual density
# of violations along them. The drop inside the block was 0.35% at 5.4 um
# and is 0.86% at 10.8 um, over the block's share of 0.5%, so the pitch is
# still to be settled between the two.
add_pdn_stripe -grid partition -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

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
# M5 straps every 6.48 um, M6 straps every 5.4 um. At 5.4 um on M5 the
# via stacks from the rails up to M5 took M3 and M4 tracks at every second
# um of the block, and detailed routing left 2.3 times the usual density
# of violations along them (run llr_port_route_1). At 10.8 um on both
# layers the drop inside the block was 0.86% against its share of 0.5%
# (run llr_port_route_3); it was 0.35% at 5.4 um. The flow's own drop
# analysis at SS, on run llr_port_route_3's placement with the grid built
# again at each pitch (M5 / M6), read VSS drops of 1.32% (10.8 / 10.8),
# 0.61% (5.4 / 5.4), 0.91% (7.2 / 5.4) and 0.76% (6.48 / 5.4); sign-off
# read 0.57 to 0.65 times the flow's figure, so 6.48 / 5.4 is expected
# near 0.45%. M6 stacks no vias below M5 and carries little signal wire.
add_pdn_stripe -grid partition -layer M5 -width 0.12  -spacing 0.072 -pitch 6.48 -offset 0.300
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

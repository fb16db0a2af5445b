# ----------------------------------------------------------------------
# pdn.tcl    Slice grid: strips, M7 over the columns, M8 and M9 supply
# ----------------------------------------------------------------------
# The strips' own cells take rails and M5/M6 straps as in the partition.
# M7 runs north to south over everything, a pair in each bank channel, and
# lands on each partition's M6
# straps and on M6 straps over each bank. M8 and M9
# carry supply only, and M9 holds the pins.

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Via arrays between wide straps break the deck's cut spacing unless their
# cut pitch is set: V6 and V7 need 0.078 um, V8 0.114 um.
set cut_v6 {0.078 0.078}
set cut_v7 {0.080 0.080}
set cut_v8 {0.114 0.114}

# Standard cell grid
define_pdn_grid -name slice -voltage_domains CORE -pins $::env(LLR_SUPPLY_PIN_LAYER)

add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 pairs repeat eight times a column, with one pair on the centre line of
# each bank channel, so that the channel's cells reach M7 through their own
# M6 straps. At a pitch of 10.8 um that bears no relation to the column,
# some channels held no M7 strap and their cells drew current along one M5
# strap from the strips, the static drop's worst spot (8.78% of VDD at the
# slice's sign-off of run llr_slice_route_3).
set m7_width   0.544
set m7_spacing 1.0
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set port_width [expr { [[[ord::get_db] findMaster llr_port] getWidth] / double($dbu) }]
set core_x     [expr { [[[ord::get_db_block] getCoreArea] xMin] / double($dbu) }]
set m7_pitch   [expr { $port_width / 8 }]
set m7_offset  [expr { fmod($port_width / 2 - $core_x - ($m7_width + $m7_spacing / 2) + 10 * $m7_pitch, $m7_pitch) }]
utl::info FLW 944 [format "M7 pairs at a pitch of %.3f um from an offset of %.3f um" $m7_pitch $m7_offset]
add_pdn_stripe -grid slice -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid slice -layer M8 -width 1.6   -spacing 1.2   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid slice -layer M9 -width 1.6   -spacing 1.2   -pitch 21.6 -offset 4.0

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $cut_v6
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch $cut_v7
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch $cut_v8

# Partitions: their M6 straps are the block's supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells llr_port
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $cut_v6

# Banks: M5 straps across the M4 supply bars and M6 straps across those,
# which M7 lands on
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $::env(LLR_BANK_MASTER) \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_stripe -grid bank -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $cut_v6

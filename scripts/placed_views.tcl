# ----------------------------------------------------------------------
# placed_views.tcl    Netlist and estimated parasitics of a placed level
# ----------------------------------------------------------------------
# Stands in for the routed netlist and SPEF while a level has only its
# placed database. Wire parasitics come from placement, so the figures
# that the budget scripts print from these views are estimates.

set platform /opt/orfs/flow/platforms/asap7
set odb      $::env(LLR_VIEW_ODB)
set stem     $::env(LLR_VIEW_STEM)

if {![file exists $odb]} {
    puts "FAIL: no database $odb"
    exit 1
}

foreach lib $::env(LLR_LIBS) {
    read_liberty $lib
}
read_db $odb
source $platform/setRC.tcl

# Physical-only masters have no Liberty cell and no place in a netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $stem]
write_verilog -remove_cells $physical $stem.v
estimate_parasitics -placement -spef_file $stem.spef
puts "views $stem.v $stem.spef"

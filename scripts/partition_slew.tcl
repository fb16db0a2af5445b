# ----------------------------------------------------------------------
# partition_slew.tcl    Slew at the partitions' input pins
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]
source [file join $script_dir budget_lib.tcl]

set corner    [env_value LLR_CORNER]
set slice_odb [env_value LLR_SLICE_ODB]
set port_lib  [env_value LLR_PORT_LIB]
set spef      [env_value LLR_SLICE_SPEF]
set limit     [env_value LLR_SLEW_LIMIT]
set sdc       [file join $script_dir .. constraints llr_slice.func.sdc]
need_files $slice_odb $port_lib $spef $sdc
if {![string is double -strict $limit] || $limit <= 0} {
    stop "LLR_SLEW_LIMIT $limit is not a slew in ps"
}
set limit [expr {$limit * [limit_factor]}]
puts "Slew at the partitions' input pins, func mode, $corner corner"

# The slice as its sign-off times it
read_cell_libraries
run_clean "read_liberty $port_lib" read_liberty $port_lib
read_db $slice_odb
read_parasitics $spef
check_annotation
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics $spef

# The partition's views carry no transition limit on their inputs, so
# the slice's repair and sign-off leave these pins unchecked. The kit's
# cells behind them take the kit's limit.
set pins 0
foreach pin [get_pins u_port_*/*] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set name [get_full_name $pin]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {[regexp {/(VDD|VSS)$} $name]} {
        continue
    }
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        stop "no slew at $name"
    }
    regsub {^u_port_[0-7]/} $name {} kind
    regsub {\[[0-9]+\]$} $kind {} kind
    set slew [expr {max($rise, $fall)}]
    incr pins
    incr count($kind)
    if {![info exists worst($kind)] || $slew > [lindex $worst($kind) 0]} {
        set worst($kind) [list $slew $name]
    }
    if {$slew > $limit} {
        incr over($kind)
    }
}
if {$pins == 0} {
    stop "no partition input pin found"
}

set order {}
foreach kind [array names worst] {
    lappend order [list [lindex $worst($kind) 0] $kind]
}
foreach entry [lsort -real -decreasing -index 0 $order] {
    set kind [lindex $entry 1]
    set slew [lindex $worst($kind) 0]
    set many [expr {[info exists over($kind)] ? $over($kind) : 0}]
    judge "$corner slew at partition $kind" [format "%.1f ps" $slew] [format "at most %.1f ps" $limit] \
        [expr {$many == 0}]
    puts "    $count($kind) pins, $many over, worst at [lindex $worst($kind) 1]"
}
puts "$pins partition input pins, run time [expr {[clock seconds] - $::budget_start}] s"
if {$::budget_faults > 0} {
    puts "PARTITION SLEW FAIL"
    exit 1
}
puts "PARTITION SLEW PASS"

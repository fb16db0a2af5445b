# ----------------------------------------------------------------------
# flat_timing.tcl    Slice and partitions timed flat, one mode and corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] budget_lib.tcl]

set mode          [env_value LLR_MODE]
set corner        [env_value LLR_CORNER]
set stage         [env_value LLR_STAGE]
set slice_netlist [env_value LLR_SLICE_NETLIST]
set slice_spef    [env_value LLR_SLICE_SPEF]
set port_netlist  [env_value LLR_PORT_NETLIST]
set port_spef     [env_value LLR_PORT_SPEF]
set loads         [env_value LLR_BOUNDARY_LOADS]
set report_stem   [env_value LLR_REPORT_STEM]
set sdc           [file join [file dirname [info script]] .. constraints llr_slice.$mode.sdc]
set ports         {0 1 2 3 4 5 6 7}

if {$mode ni {func shift} || $corner ni {slow fast} || $stage ni {final placed}} {
    stop "mode $mode, corner $corner or stage $stage is unknown"
}
need_files $slice_netlist $slice_spef $port_netlist $port_spef $loads $sdc
set margin [slack_margin]
puts "Flat timing of llr_slice, $mode mode, $corner corner, $stage layout"

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------
read_cell_libraries
link_netlists llr_slice $port_netlist $slice_netlist

# Every SPEF is read before any delay is calculated, because OpenSTA
# joins a partition's port nets to the slice's nets only then
read_parasitics $slice_spef
foreach port $ports {
    read_parasitics $port_spef u_port_$port
}
check_annotation

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# A placed layout has no clock tree yet, so its clocks stay ideal
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
source $sdc

# The slice SDC times each partition by its abstract, so it holds no
# exception for the crossings inside a partition. Flat timing sees those
# paths, and they get the partition's own crossing exceptions here, on the
# slice's clock names.
proc functional_d {clock prefix} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D" && [string match $prefix* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

foreach port $ports {
    if {$mode eq "func"} {
        set core [get_clocks core_clk]
        set tx   [get_clocks tx_clk_$port]
        set rx   [get_clocks rx_clk_$port]

        # Transmit FIFO, receive control FIFO and their reset handshakes
        foreach mac [list $tx $rx] {
            set_max_delay 1000 -ignore_clock_latency -from $core -to $mac
            set_max_delay 1000 -ignore_clock_latency -from $mac -to $core
            set_false_path -hold -from $core -to $mac
            set_false_path -hold -from $mac -to $core
        }

        # Scan hop from the receive to the transmit domain, through a lockup
        set_max_delay 1280 -ignore_clock_latency -from $rx -to $tx
        set_false_path -hold -from $rx -to $tx
    } else {
        # Functional crossings stay bounded in shift, cut at the D pins only
        set prefix u_port_$port/
        set core_d [functional_d scan_clk $prefix]
        foreach mac [list scan_clk_tx_$port scan_clk_rx_$port] {
            set mac_d [functional_d $mac $prefix]
            set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to $mac_d
            set_max_delay 1000 -ignore_clock_latency -from [get_clocks $mac] -to $core_d
            set_false_path -hold -from [get_clocks scan_clk] -to $mac_d
            set_false_path -hold -from [get_clocks $mac] -to $core_d
        }
    }
}

# ----------------------------------------------------------------------
# Boundary loads
# ----------------------------------------------------------------------
check_boundary_loads $loads

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------
set side   [dict create setup max hold min]
set limit  [format "at least %g ps" $margin]
set paths  $report_stem.paths
file mkdir [file dirname $paths]
close [open $paths w]

# Partition pins of the boundary groups
proc partition_pins {pattern direction} {
    set pins {}
    foreach pin [get_pins $pattern] {
        if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        stop "no $direction pin matches $pattern"
    }
    return $pins
}
set groups [dict create \
    "mac_tx outputs" [partition_pins u_port_*/mac_tx_* output] \
    "sw inputs"      [partition_pins u_port_*/sw_* input] \
    "sw outputs"     [partition_pins u_port_*/sw_* output]]

# Single pins for a test of the check, each a group of its own
if {[info exists ::env(LLR_THROUGH)]} {
    foreach name $::env(LLR_THROUGH) {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "LLR_THROUGH names $name, which is no pin"
        }
        dict set groups "through $name" $pin
    }
}

puts ""
foreach check {setup hold} {
    set ends [find_timing_paths -path_delay [dict get $side $check] -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        judge "$mode $corner $check" "no paths" $limit 0
        continue
    }
    set worst [lindex $ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    judge "$mode $corner $check" [format "%+.1f ps" $slack] $limit [expr {$slack >= $margin}]
    puts "    worst endpoint [get_full_name [[$worst vertex] pin]]"

    set handle [open $paths a]
    puts $handle "==== $mode $corner $check"
    close $handle
    report_checks -path_delay [dict get $side $check] -group_path_count 10 -format end >> $paths
    report_checks -path_delay [dict get $side $check] -format full_clock_expanded >> $paths

    # Worst path through each group of partition pins
    dict for {group pins} $groups {
        set ends [find_timing_paths -path_delay [dict get $side $check] -through $pins \
            -sort_by_slack -group_path_count 1]
        if {![llength $ends]} {
            judge "$mode $corner $check $group" "no paths" $limit 0
            continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        judge "$mode $corner $check $group" [format "%+.1f ps" $slack] $limit [expr {$slack >= $margin}]
        puts "    worst endpoint [get_full_name [[[lindex $ends 0] vertex] pin]]"

        set handle [open $paths a]
        puts $handle "==== $mode $corner $check through $group"
        close $handle
        report_checks -path_delay [dict get $side $check] -through $pins -format full_clock_expanded >> $paths
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
puts "run time [elapsed]"
if {$::budget_faults} {
    puts "FLAT TIMING FAIL"
    exit 1
}
puts "FLAT TIMING PASS"
exit 0

# ----------------------------------------------------------------------
# flat_timing.tcl    Slice and partitions timed flat, one mode and corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] budget_lib.tcl]

set report_stem [env_value LLR_REPORT_STEM]
set loads       [env_value LLR_BOUNDARY_LOADS]
need_files $loads
set margin [slack_margin]
source [file join [file dirname [info script]] flat_session.tcl]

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

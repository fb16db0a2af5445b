# ----------------------------------------------------------------------
# boundary_slack.tcl    Slack at every partition pin, views or flat
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]
source [file join $script_dir budget_lib.tcl]

set session    [env_value LLR_BOUNDARY_SESSION]
set table_file [env_value LLR_BOUNDARY_TABLE]
set tag        [env_value LLR_BOUNDARY_TAG]
if {$session ni {views flat}} {
    stop "session $session is unknown"
}

# ----------------------------------------------------------------------
# Views session
# ----------------------------------------------------------------------
# The slice's database with the partition's Liberty view, the slice's
# parasitics and the committed SDC, as the slice's sign-off times it
if {$session eq "views"} {
    set mode      [env_value LLR_MODE]
    set corner    [env_value LLR_CORNER]
    set stage     [env_value LLR_STAGE]
    set slice_odb [env_value LLR_SLICE_ODB]
    set port_lib  [env_value LLR_PORT_LIB]
    set spef      [env_value LLR_SLICE_SPEF]
    set sdc       [file join $script_dir .. constraints llr_slice.$mode.sdc]
    if {$mode ni {func shift} || $corner ni {slow fast} || $stage ni {final placed}} {
        stop "mode $mode, corner $corner or stage $stage is unknown"
    }
    need_files $slice_odb $port_lib $spef $sdc
    puts "Partition views in llr_slice, $mode mode, $corner corner, $stage layout"
    puts "views $port_lib"

    read_cell_libraries
    run_clean "read_liberty $port_lib" read_liberty $port_lib
    read_db $slice_odb
    read_parasitics $spef
    check_annotation

    # A placed layout has no clock tree yet, so its clocks stay ideal
    if {$stage eq "final"} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc

    # Sign-off reads the SPEF again once the SDC is in, since a net's
    # reduced model, once built for the SDC's arrivals, misses a later load
    read_parasitics $spef
}

# ----------------------------------------------------------------------
# Flat session
# ----------------------------------------------------------------------
# Loaded and constrained exactly as the flat timing check does it
if {$session eq "flat"} {
    source [file join $script_dir flat_session.tcl]
}

# ----------------------------------------------------------------------
# Slack at a pin
# ----------------------------------------------------------------------
proc slack_text {value} {
    if {$value eq "" || [string match -nocase "*inf*" $value] || abs($value) > 1e6} {
        return INF
    }
    return [format "%.4f" $value]
}

proc worse {first second} {
    if {$first eq "INF"} {
        return $second
    }
    if {$second eq "INF" || $first <= $second} {
        return $first
    }
    return $second
}

# Setup and hold slack through a leaf pin or port, in ps
proc vertex_slacks {pin} {
    set found {}
    foreach side {max min} {
        lappend found [slack_text [get_property $pin slack_$side]]
    }
    return $found
}

# Leaf pins and ports of the flat net through a pin: {drivers loads}
proc net_ends {pin} {
    set drivers {}
    set loads {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_leaf] && ![$other is_top_level_port]} {
            continue
        }
        if {[$other is_driver]} {
            lappend drivers $other
        }
        if {[$other is_load]} {
            lappend loads $other
        }
    }
    $pins finish
    return [list $drivers $loads]
}

# In the flat netlist a partition pin is hierarchical and has no timing
# vertex. The net through it has one driver, on the pin's far side, so
# every path through a load on the near side has passed the pin, and
# every path through the pin goes on to such a load. The worst slack over
# those loads is therefore the worst slack through the pin.
proc boundary_slacks {pin} {
    set name      [get_full_name $pin]
    set instance  [get_full_name [$pin instance]]
    set direction [get_property $pin direction]
    lassign [net_ends $pin] drivers loads

    if {[llength $drivers] != 1} {
        stop "$name: net has [llength $drivers] drivers"
    }
    set driver_inside [string match $instance/* [get_full_name [lindex $drivers 0]]]
    if {$driver_inside != ($direction eq "output")} {
        stop "$name: $direction pin whose net is driven from [get_full_name [lindex $drivers 0]]"
    }

    set through {}
    foreach load $loads {
        if {[string match $instance/* [get_full_name $load]] == ($direction eq "input")} {
            lappend through $load
        }
    }
    if {![llength $through]} {
        return {INF INF}
    }

    set setup INF
    set hold  INF
    foreach load $through {
        lassign [vertex_slacks $load] load_setup load_hold
        set setup [worse $setup $load_setup]
        set hold  [worse $hold $load_hold]
    }
    return [list $setup $hold]
}

# Slice port at the far end of the worst path through a partition pin,
# or "-". Only the scan pins need it: a chain reaches them from a slice
# port or from another partition.
proc far_port {pin side direction} {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return "-"
    }
    set far [get_full_name [get_property [lindex $ends 0] [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
    if {[string first "/" $far] < 0} {
        return $far
    }
    return "-"
}

# ----------------------------------------------------------------------
# Port budget references
# ----------------------------------------------------------------------
# The SDC's budgets count from a register near each clock's mean arrival.
# The flat session averages over the partitions' registers as well, so
# the two sessions can pick different pins.
puts "worst max [slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "worst min [slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin [get_pins $label]
    set arrivals {}
    foreach property {arrival_min_rise arrival_max_rise} {
        lappend arrivals [format "%.2f" [get_property $pin $property]]
    }
    puts "port budget reference $clock $label [join $arrivals { }]"
}

# ----------------------------------------------------------------------
# Partition pins and slice ports
# ----------------------------------------------------------------------
set clock_pins {core_clk tx_clk rx_clk}
set instances  [get_cells u_port_*]
if {[llength $instances] != 8} {
    stop "[llength $instances] partition instances, 8 expected"
}

set handle [open $table_file.run w]
puts $handle "pin\tdirection\tsetup\thold\tsetup_port\thold_port"

set pin_count 0
foreach instance $instances {
    set clocks 0
    foreach pin [get_pins -of_objects $instance] {
        set direction [get_property $pin direction]
        if {$direction in {power ground}} {
            continue
        }
        if {[$pin port_name] in $clock_pins} {
            incr clocks
            continue
        }
        if {$direction ni {input output}} {
            stop "[get_full_name $pin] is $direction"
        }
        set ports {- -}
        if {$session eq "views"} {
            set slacks [vertex_slacks $pin]
            if {[regsub {\[\d+\]$} [$pin port_name] ""] in {scan_in scan_out}} {
                set ports [list [far_port $pin max $direction] [far_port $pin min $direction]]
            }
        } else {
            set slacks [boundary_slacks $pin]
        }
        puts $handle [join [list [get_full_name $pin] $direction {*}$slacks {*}$ports] "\t"]
        incr pin_count
    }
    if {$clocks != [llength $clock_pins]} {
        stop "[get_full_name $instance] has $clocks of the clock pins $clock_pins"
    }
}

# Ports that are a clock's source carry no data slack. An input that
# reaches no cell is written as INF, since the timer gives it the negative
# of its input delay.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set port_count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} {
        continue
    }
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    if {$direction eq "input" && ![llength [lindex [net_ends $pin] 1]]} {
        set slacks {INF INF}
    } else {
        set slacks [vertex_slacks $pin]
    }
    puts $handle [join [list $name $direction {*}$slacks - -] "\t"]
    incr port_count
}
close $handle

if {$pin_count == 0 || $port_count == 0} {
    stop "$pin_count partition pins and $port_count slice ports"
}
file rename -force $table_file.run $table_file
puts "boundary table: $pin_count partition pins, $port_count slice ports in $table_file"
puts "run time [elapsed]"
puts "BOUNDARY DONE $tag"
exit 0

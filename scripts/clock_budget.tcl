# ----------------------------------------------------------------------
# clock_budget.tcl    Insertion delay and skew against the clock plan
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] budget_lib.tcl]

set scope       [env_value LLR_SCOPE]
set corner      [env_value LLR_CORNER]
set stage       [env_value LLR_STAGE]
set constraints [file join [file dirname [info script]] .. constraints]
set ports       {0 1 2 3 4 5 6 7}
set banks       16

if {$scope ni {flat partition} || $corner ni {slow fast} || $stage ni {final placed}} {
    stop "scope $scope, corner $corner or stage $stage is unknown"
}

# ----------------------------------------------------------------------
# Limits from the clock plan (ps)
# ----------------------------------------------------------------------
set factor [limit_factor]
set limit(mac_insertion)  [expr {350 * $factor}]
set limit(core_insertion) [expr {595 * $factor}]
set limit(domain_skew)    [expr {80 * $factor}]
set limit(core_skew)      [expr {100 * $factor}]
set limit(core_share)     [expr {40 * $factor}]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set port_netlist [env_value LLR_PORT_NETLIST]
set port_spef    [env_value LLR_PORT_SPEF]
if {$scope eq "flat"} {
    set slice_netlist [env_value LLR_SLICE_NETLIST]
    set slice_spef    [env_value LLR_SLICE_SPEF]
    set sdc           [file join $constraints llr_slice.func.sdc]
    need_files $slice_netlist $slice_spef $port_netlist $port_spef $sdc
    puts "Clock budget of llr_slice flat, $corner corner, $stage layout"

    read_cell_libraries
    link_netlists llr_slice $port_netlist $slice_netlist

    # All SPEFs ahead of any delay, so that port nets are joined
    read_parasitics $slice_spef
    foreach port $ports {
        read_parasitics $port_spef u_port_$port
    }
} else {
    set sdc [file join $constraints llr_port.func.sdc]
    need_files $port_netlist $port_spef $sdc
    puts "Clock budget of llr_port alone, $corner corner, $stage layout"

    read_cell_libraries
    link_netlists llr_port $port_netlist
    read_parasitics $port_spef
}
check_annotation

# Clocks are propagated at the placed stage too. Without a tree the
# figures are far over their limits, which is the truth of that layout.
set ::clock_tree_built 1
source $sdc
if {$scope eq "flat"} {
    check_boundary_loads [env_value LLR_BOUNDARY_LOADS]
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------
set sinks [clock_sinks]
set latches [clock_sinks level_sensitive]

# {count least greatest least_pin greatest_pin} of the sinks of a clock
# whose names begin with prefix
proc spread {clock prefix} {
    global sinks
    set count 0
    set least ""
    set greatest ""
    set least_pin ""
    set greatest_pin ""
    if {![dict exists $sinks $clock]} {
        return [list 0 0 0 "" ""]
    }
    dict for {pin latency} [dict get $sinks $clock] {
        if {![string match $prefix* $pin]} {
            continue
        }
        incr count
        if {$least eq "" || $latency < $least} {
            set least $latency
            set least_pin $pin
        }
        if {$greatest eq "" || $latency > $greatest} {
            set greatest $latency
            set greatest_pin $pin
        }
    }
    if {!$count} {
        return [list 0 0 0 "" ""]
    }
    return [list $count $least $greatest $least_pin $greatest_pin]
}

proc ps {value} {
    return [format "%.1f ps" $value]
}

puts ""
if {$scope eq "partition"} {
    # ------------------------------------------------------------------
    # Skew per domain in the partition alone
    # ------------------------------------------------------------------
    foreach clock {core_clk tx_clk rx_clk} {
        lassign [spread $clock ""] count least greatest least_pin greatest_pin
        if {!$count} {
            judge "$corner skew $clock" "no sinks" "at most [ps $limit(domain_skew)]" 0
            continue
        }
        judge "$corner skew $clock" [ps [expr {$greatest - $least}]] "at most [ps $limit(domain_skew)]" \
            [expr {$greatest - $least <= $limit(domain_skew)}]
        puts "    $count sinks, insertion [ps $least] at $least_pin to [ps $greatest] at $greatest_pin"

        # The partition's share of the core skew across the hierarchy
        if {$clock eq "core_clk"} {
            judge "$corner skew core_clk, share of the hierarchy" [ps [expr {$greatest - $least}]] \
                "at most [ps $limit(core_share)]" [expr {$greatest - $least <= $limit(core_share)}]
        }
    }
} else {
    # ------------------------------------------------------------------
    # Insertion and skew in each partition copy
    # ------------------------------------------------------------------
    foreach family {core tx rx} {
        set worst_insertion($family) {-1 ""}
        set worst_skew($family)      {-1 ""}
    }
    foreach port $ports {
        foreach family {core tx rx} clock [list core_clk tx_clk_$port rx_clk_$port] {
            lassign [spread $clock u_port_$port/] count least greatest least_pin greatest_pin
            if {!$count} {
                judge "$corner u_port_$port $clock" "no sinks" "" 0
                continue
            }
            if {$greatest > [lindex $worst_insertion($family) 0]} {
                set worst_insertion($family) [list $greatest $greatest_pin]
            }
            if {$greatest - $least > [lindex $worst_skew($family) 0]} {
                set worst_skew($family) [list [expr {$greatest - $least}] "u_port_$port, $least_pin to $greatest_pin"]
            }
        }
    }

    foreach family {core tx rx} label {core_clk tx_clk_P rx_clk_P} {
        set bound [expr {$family eq "core" ? $limit(core_insertion) : $limit(mac_insertion)}]
        lassign $worst_insertion($family) value where
        judge "$corner insertion $label, partition registers" [ps $value] "at most [ps $bound]" \
            [expr {$value >= 0 && $value <= $bound}]
        puts "    at $where"
    }
    foreach family {core tx rx} label {core_clk tx_clk_P rx_clk_P} {
        lassign $worst_skew($family) value where
        judge "$corner skew $label in a partition" [ps $value] "at most [ps $limit(domain_skew)]" \
            [expr {$value >= 0 && $value <= $limit(domain_skew)}]
        puts "    in $where"
    }

    # ------------------------------------------------------------------
    # Core clock across the hierarchy
    # ------------------------------------------------------------------
    # Top flops, partition flops and the store macros' clock pins together
    lassign [spread core_clk ""] count least greatest least_pin greatest_pin
    set memory_pins 0
    if {[dict exists $sinks core_clk]} {
        foreach pin [dict keys [dict get $sinks core_clk]] {
            if {[get_property [[sta::find_pin $pin] instance] ref_name] eq "fakeram7_256x256"} {
                incr memory_pins
            }
        }
    }
    if {$memory_pins != $banks} {
        judge "$corner core_clk store clock pins" "$memory_pins" "exactly $banks" 0
    }
    judge "$corner skew core_clk across the hierarchy" [ps [expr {$greatest - $least}]] \
        "at most [ps $limit(core_skew)]" [expr {$count > 0 && $greatest - $least <= $limit(core_skew)}]
    puts "    $count sinks ($memory_pins store clock pins), [ps $least] at $least_pin to [ps $greatest] at $greatest_pin"
}

# ----------------------------------------------------------------------
# Lockup latches, reported and not judged
# ----------------------------------------------------------------------
dict for {clock pins} $latches {
    set values [lsort -real [dict values $pins]]
    puts [format "%s lockup latches on %s (not judged): %d, insertion %s to %s" $corner $clock \
        [llength $values] [ps [lindex $values 0]] [ps [lindex $values end]]]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
puts "run time [elapsed]"
if {$::budget_faults} {
    puts "CLOCK BUDGET FAIL"
    exit 1
}
puts "CLOCK BUDGET PASS"
exit 0

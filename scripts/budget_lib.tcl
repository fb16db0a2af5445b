# ----------------------------------------------------------------------
# budget_lib.tcl    Loading and clock arrivals for the budget scripts
# ----------------------------------------------------------------------

set ::budget_start  [clock seconds]
set ::budget_faults 0

# A missing input ends the session at once, with a FAIL line
proc stop {text} {
    puts "FAIL: $text"
    exit 1
}

proc judge {label figure limit pass} {
    if {!$pass} {
        incr ::budget_faults
    }
    puts [format "%-48s %12s   %-18s %s" $label $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

# Limits can be tightened for a test of the checks, never loosened
proc limit_factor {} {
    set factor 1.0
    if {[info exists ::env(LLR_LIMIT_FACTOR)] && $::env(LLR_LIMIT_FACTOR) ne ""} {
        set factor $::env(LLR_LIMIT_FACTOR)
    }
    if {![string is double -strict $factor] || $factor > 1.0 || $factor < 0.0} {
        stop "LLR_LIMIT_FACTOR $factor is not a factor from 0 to 1"
    }
    return $factor
}

# Slack must reach this margin (ps) in a test of the checks, never less
# than 0
proc slack_margin {} {
    set margin 0.0
    if {[info exists ::env(LLR_SLACK_MARGIN)] && $::env(LLR_SLACK_MARGIN) ne ""} {
        set margin $::env(LLR_SLACK_MARGIN)
    }
    if {![string is double -strict $margin] || $margin < 0.0} {
        stop "LLR_SLACK_MARGIN $margin is not a margin of 0 ps or more"
    }
    return $margin
}

proc need_files {args} {
    foreach name $args {
        if {![file isfile $name] || ![file readable $name]} {
            stop "missing file $name"
        }
    }
}

# Runs a command and returns what it printed. Any warning or error in that
# text stops the session, since a netlist or SPEF that reads with warnings
# leaves part of the design untimed.
proc run_clean {what args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "$what: $message"
    }
    foreach line [split $text "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            stop "$what: $line"
        }
    }
    return $text
}

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------
proc read_cell_libraries {} {
    set libraries [env_value LLR_LIBS]
    need_files {*}$libraries
    foreach library $libraries {
        read_liberty $library
    }
}

# Every leaf instance must have a Liberty cell, so nothing is a black box
proc link_netlists {top args} {
    need_files {*}$args
    foreach netlist $args {
        run_clean "read_verilog $netlist" read_verilog $netlist
    }
    run_clean "link_design $top" link_design -no_black_boxes $top

    set open {}
    foreach inst [get_cells -hierarchical *] {
        if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] eq ""} {
            lappend open [get_full_name $inst]
        }
    }
    if {[llength $open]} {
        stop "[llength $open] instances have no Liberty cell, first [lindex $open 0]"
    }
    puts "linked $top: [llength [get_cells -hierarchical *]] instances"
}

proc read_parasitics {spef {path ""}} {
    need_files $spef
    if {$path eq ""} {
        run_clean "read_spef $spef" read_spef $spef
    } else {
        run_clean "read_spef -path $path $spef" read_spef -path $path $spef
    }
}

proc load_count {pin} {
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr count
        }
    }
    $pins finish
    return $count
}

# Drivers of nets with loads must all carry parasitics. An input port that
# reaches nothing has no net in the SPEF and is not counted.
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]

    set missing {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            continue
        }
        set pin [sta::find_pin $line]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "unparsed line in the annotation report: $line"
        }
        if {[load_count $pin] > 0} {
            lappend missing $line
        }
    }
    if {[llength $missing]} {
        stop "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
    }
    puts "parasitics: every loaded net annotated"
}

# Every slice net at a partition pin must carry the wire capacitance of
# both SPEFs, as scripts/boundary_spef.py totals it. OpenSTA drops the
# coupling capacitors on a partition's port nodes under read_spef -path,
# and such a loss shows here as a net below its total.
proc check_boundary_loads {table} {
    need_files $table
    set scene [sta::cmd_scene]
    set count 0
    set short {}
    set worst 0.0
    set sum 0.0
    set handle [open $table]
    while {[gets $handle line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 1]]} {
            stop "unparsed line in the load table: $line"
        }
        lassign $line name expected
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "load table names $name, which is no pin"
        }
        set read [expr {[[$pin net] wire_capacitance $scene max] * 1e15}]
        set gap [expr {$read - $expected}]
        if {abs($gap) > 0.01 + 0.005 * $expected} {
            lappend short [format "%s %.3f fF of %.3f" $name $read $expected]
        }
        if {abs($gap) > abs($worst)} {
            set worst $gap
        }
        set sum [expr {$sum + $gap}]
        incr count
    }
    close $handle
    if {!$count} {
        stop "load table $table lists no net"
    }
    judge "loads at partition pins" "[llength $short] of $count" "SPEF totals" [expr {![llength $short]}]
    puts [format "    largest gap %+.3f fF, sum of gaps %+.3f fF" $worst $sum]
    foreach line [lrange $short 0 4] {
        puts "    $line"
    }
}

# ----------------------------------------------------------------------
# Clock arrivals at the sinks
# ----------------------------------------------------------------------
# Edge that makes a sink act: the from-edge of its clock-to-output arc.
# A cell whose output is itself a clock (a clock gate) is no sink.
proc active_edge {pin} {
    set key "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
    if {[info exists ::active_edges($key)]} {
        return $::active_edges($key)
    }
    set active ""
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
            continue
        }
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    set ::active_edges($key) $active
    return $active
}

# Latency of the active edge at a sink, for each clock that reaches it, in
# ps: midway between the early and the late arrival, so that the derates
# of the two sides cancel.
proc sink_latencies {pin} {
    set edge [active_edge $pin]
    if {$edge eq ""} {
        return {}
    }
    set vertex [lindex [$pin vertices] 0]
    set bounds {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} {
                continue
            }
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
            if {![dict exists $bounds $clock $side]} {
                dict set bounds $clock $side $time
            } elseif {$side eq "min"} {
                dict set bounds $clock $side [expr {min($time, [dict get $bounds $clock $side])}]
            } else {
                dict set bounds $clock $side [expr {max($time, [dict get $bounds $clock $side])}]
            }
        }
        $paths finish
    }
    set found {}
    dict for {clock sides} $bounds {
        if {[dict exists $sides min] && [dict exists $sides max]} {
            set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
            dict set found $clock [sta::time_sta_ui $middle]
        }
    }
    return $found
}

# {clock {pin latency}} over every flop and macro clock pin
# The limits name flops: the scan chains' lockup latches, which are
# level-sensitive and sit between domains to take up their skew, are left
# out (kind level_sensitive lists them for the report).
proc clock_sinks {{kind edge_triggered}} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -$kind -clock_pins] {
        dict for {clock latency} [sink_latencies $pin] {
            dict set found $clock [get_full_name $pin] $latency
        }
    }
    return $found
}

proc elapsed {} {
    return "[expr {[clock seconds] - $::budget_start}] s"
}

# ----------------------------------------------------------------------
# handoff_views.tcl    Liberty view of one corner
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' once for each corner (CORNERS holds one), after
# handoff_extract.tcl. LLR_HANDOFF_SOURCE is the folder of the final
# database and its SDC, LLR_HANDOFF_DIR the folder of the views and
# LLR_RESET_PINS the level's reset ports.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set source $::env(LLR_HANDOFF_SOURCE)
set out    $::env(LLR_HANDOFF_DIR)

# write_timing_model counts each input's driving cell into the view, where
# the level above adds its own, so the flow's SDC is read without it.
set handle [open $source/6_final.sdc]
set lines  [split [read $handle] "\n"]
close $handle
set derates  [lsearch -all -inline -glob $lines "set_timing_derate *"]
set view_sdc $out/${design}_views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $handle

read_db $source/6_final.odb
read_sdc $view_sdc
file delete $view_sdc

# Reset ports
# The SDCs leave out the hold check of each reset port, whose release is
# asynchronous at this level, and the views would then have no removal
# check. The level above may release them on its clock, so the views keep
# both checks.
unset_path_exceptions -hold -from [get_ports $::env(LLR_RESET_PINS)]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/${design}_$corner.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing is updated first: written straight after read_spef, the
# partition's clock-to-output came out 14 ps short at the slow corner.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set view $out/${design}_$corner.lib
write_timing_model -scene $corner $view

# ======================================================================
# Derated setup and hold arcs
# ======================================================================
# write_timing_model sets the SDC's derates aside while it builds the
# model, so every arc is written at nominal delay. The level above derates
# the view's delay arcs, but not its check arcs. An input's hold arc then
# lacks 5% of the clock insertion and of the data path, and its setup arc
# likewise (11.5 ps of hold on sw_sop_7 at FF). Each setup and hold arc of
# an input is therefore taken again from the port's own slacks, with the
# derates in force.
#
# An arc is replaced only where the same measure without derates gives
# the model's own value. The rest keep the model's value and are listed
# in the log.

set_clock_uncertainty 0 [all_clocks]

# Arrivals and slacks at each input pin, by edge. With no uncertainty and
# no clock path shared with a port, the slack at the port pin gives the
# arc: hold is the data arrival less the hold slack and the clock port's
# late arrival, setup the period less the setup slack and the data
# arrival, plus the clock port's early arrival. The ports have no driving
# cell here, as for the model.
proc port_timing {} {
  report_worst_slack -min -digits 1
  set timing [dict create]
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      dict set timing [get_full_name $port] $edge [list \
          [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge] \
          [get_property $pin slack_min_$edge]   [get_property $pin slack_max_$edge]]
    }
  }
  return $timing
}

proc clock_timing {} {
  set timing [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set pin [sta::get_port_pin [get_ports [get_full_name $source]]]
      dict set timing [get_full_name $source] [list [get_property $clock period] \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  return $timing
}

proc margin { ports clocks port clock_port kind edge } {
  if { ![dict exists $ports $port $edge] || ![dict exists $clocks $clock_port] } {
    return ""
  }
  lassign [dict get $ports $port $edge] arrival_min arrival_max hold_slack setup_slack
  lassign [dict get $clocks $clock_port] period clock_early clock_late
  if { $kind eq "hold_rising" && $hold_slack ne "INF" } {
    return [expr { $arrival_min - $hold_slack - $clock_late }]
  }
  if { $kind eq "setup_rising" && $setup_slack ne "INF" } {
    return [expr { $period - $setup_slack - $arrival_max + $clock_early }]
  }
  return ""
}

unset_timing_derate
set nominal_ports  [port_timing]
set nominal_clocks [clock_timing]

foreach line $derates {
  eval $line
}
set derated_ports  [port_timing]
set derated_clocks [clock_timing]

# Rewrite of the view
set handle [open $view]
set text   [split [read $handle] "\n"]
close $handle

set written  {}
set replaced 0
set kept     {}
foreach line $text {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name] } {
    set kind ""
  } elseif { [regexp {related_pin : "([^"]+)"} $line -> related] } {
  } elseif { [regexp {timing_type : (\w+);} $line -> kind] } {
  } elseif { [regexp {(rise|fall)_constraint\(scalar\)} $line -> edge] } {
  } elseif { [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail] && $kind in {hold_rising setup_rising} } {
    set nominal [margin $nominal_ports $nominal_clocks $pin_name $related $kind $edge]
    set derated [margin $derated_ports $derated_clocks $pin_name $related $kind $edge]
    if { $nominal ne "" && $derated ne "" && abs($nominal - $value) < 0.01 } {
      set line [format "%s%.5f%s" $head $derated $tail]
      incr replaced
    } else {
      lappend kept "$pin_name $kind $edge"
    }
  }
  lappend written $line
}

set handle [open $view w]
puts -nonewline $handle [join $written "\n"]
close $handle
puts "Derated checks: $replaced arcs replaced, [llength $kept] kept"
foreach arc $kept {
  puts "  kept: $arc"
}

# ----------------------------------------------------------------------
# timing_views.tcl    Liberty view of a level at one corner
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' once for each corner (CORNERS holds one), after
# handoff_extract.tcl. LLR_HANDOFF_SOURCE is the folder of the final
# database and its SDC, LLR_HANDOFF_DIR the folder of the views and
# LLR_RESET_PINS the level's reset ports. Writes LEVEL_CORNER.lib, which
# serves the level above in its flow, its sign-off and chip integration,
# and with LLR_VIEWS_LATENCY=1 the clock latency at the level's registers.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set source $::env(LLR_HANDOFF_SOURCE)
set out    $::env(LLR_HANDOFF_DIR)
set resets $::env(LLR_RESET_PINS)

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

# Output loads of the SDC, by port
set loads [dict create]
foreach line [lsearch -all -inline -glob $lines "set_load *"] {
  if { [regexp {^set_load (?:-(?:pin|wire)_load )?([-0-9.]+) \[get_ports \{([^\}]+)\}\]} $line -> load names] } {
    foreach name $names {
      set before [expr { [dict exists $loads $name] ? [dict get $loads $name] : 0.0 }]
      dict set loads $name [expr { $before + $load }]
    }
  }
}

read_db $source/6_final.odb
read_sdc $view_sdc
file delete $view_sdc

# Reset ports
# The SDCs leave out the hold check of each reset port, whose release is
# asynchronous at this level, and the views would then have no removal
# check. The level above may release them on its clock, so the views keep
# both checks.
unset_path_exceptions -hold -from [get_ports $resets]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/${design}_$corner.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing is updated first: written straight after read_spef, the
# partition's clock-to-output came out 14 ps short at the slow corner.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Mean clock latency at the registers, which the clock balance of the
# level above adds to the arrival at the level's clock pins
if { [info exists ::env(LLR_VIEWS_LATENCY)] && $::env(LLR_VIEWS_LATENCY) } {
  source /opt/signoff/sdc.tcl
  set handle [open $out/${design}_latency_$corner.tcl w]
  dict for {clock registers} [::clock_arrival::latencies] {
    set sums {}
    dict for {pin corners} $registers {
      dict for {scene seconds} $corners {
        dict lappend sums $scene $seconds
      }
    }
    dict for {scene values} $sums {
      set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] * 1e12 }]
      puts $handle [format "set ::%s_latency(%s,%s) %.1f" $design $clock $scene $mean]
    }
  }
  close $handle
}

set view $out/${design}_$corner.lib
write_timing_model -scene $corner $view

set handle [open $view]
set text   [split [read $handle] "\n"]
close $handle

# ======================================================================
# Arcs of the model
# ======================================================================
# The load at which the model's clock-to-output tables were taken (the
# pin capacitance), and the clock of each reset pin's checks

set pin_name ""
set related  ""
set kind     ""
set load     0.0
set clock_output_arcs [dict create]
set reset_clocks      [dict create]
foreach line $text {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name] } {
    set kind ""
  } elseif { [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> load] } {
  } elseif { [regexp {related_pin : "([^"]+)"} $line -> related] } {
  } elseif { [regexp {timing_type : (\w+);} $line -> kind] } {
    if { $kind in {rising_edge falling_edge} } {
      dict set clock_output_arcs "$pin_name $related $kind" $load
    }
    if { $kind eq "setup_rising" && $pin_name in $resets } {
      dict set reset_clocks $pin_name $related
    }
  }
}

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
# An arc is replaced only where the same measure with ideal edges and
# without derates gives the model's own value. The rest keep the model's
# value and are listed in the log.

set_clock_uncertainty 0 [all_clocks]

# Reset ports
# The reset ports carry no input delay and a set_max_delay from the port,
# so their slacks give no check. For the measure each takes an input delay
# of 0 on the clock of its checks, without the bound, and its recovery and
# removal arcs are then found as the setup and hold arcs of an input.
unset_path_exceptions -setup -from [get_ports $resets]
proc port_clocks { clock_port } {
  set clocks {}
  foreach clock [all_clocks] {
    if { $clock_port in [lmap source [get_property $clock sources] { get_full_name $source }] } {
      lappend clocks $clock
    }
  }
  return $clocks
}

dict for {reset clock_port} $reset_clocks {
  set_input_delay 0 -clock [lindex [port_clocks $clock_port] 0] [get_ports $reset]
}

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

# Arrivals at the outputs from one edge of the clocks of each clock port,
# less the edge's time, as the model takes them. One search serves every
# output of a clock edge and output edge: the worst path to each output is
# its latest or earliest, since one output delay constrains it.
proc output_timing { arcs path_delay } {
  set groups [dict create]
  foreach arc [dict keys $arcs] {
    lassign $arc port_name clock_port kind
    dict lappend groups "$clock_port $kind" $port_name
  }
  set timing [dict create]
  dict for {group names} $groups {
    lassign $group clock_port kind
    set clocks [port_clocks $clock_port]
    set edge   [expr { $kind eq "rising_edge" ? "rise" : "fall" }]
    set time   [lindex [[lindex $clocks 0] waveform] [expr { $edge eq "rise" ? 0 : 1 }]]
    foreach rf {rise fall} {
      set found [dict create]
      foreach path_end [find_timing_paths -${edge}_from $clocks -${rf}_to [get_ports $names] \
          -path_delay $path_delay -unconstrained -endpoint_path_count 1 \
          -group_path_count [expr { 2 * [llength $names] }]] {
        set point   [lindex [get_property $path_end points] end]
        set name    [get_full_name [get_property $point pin]]
        set arrival [expr { [get_property $point arrival] - $time }]
        if { ![dict exists $found $name] || ($path_delay eq "max" ? $arrival > [dict get $found $name] \
            : $arrival < [dict get $found $name]) } {
          dict set found $name $arrival
        }
      }
      foreach name $names {
        dict set timing "$name $clock_port $kind" $rf [expr { [dict exists $found $name] ? [dict get $found $name] : "" }]
      }
    }
  }
  return $timing
}

unset_timing_derate
set nominal_ports  [port_timing]
set nominal_clocks [clock_timing]

foreach line $derates {
  eval $line
}
set derated_clocks [clock_timing]

# Check tables over the port slews
# Taken with ideal edges at the ports, the arcs missed the slew that the
# level above drives into them. At SS a BUFx4 gives apb_clk 26 ps, which
# delays the clock tree, and the hold arcs of the APB inputs read up to
# 4.3 ps short. Each arc is therefore measured with a ramp of each slew at
# the data ports and at the clock ports, and written as a table over both.
# The level above adds its own driver's delay at the pin and looks the
# arc up at the slews of its own nets, whatever its driving cell.
set slews {5 10 20 40 80 160 320}
set clock_ports [dict keys $derated_clocks]
set slew_ports [dict create]
puts "Check tables over slews of $slews ps, worst hold slack at each:"
foreach clock_slew $slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach data_slew $slews {
    set_input_transition $data_slew [all_inputs -no_clocks]
    dict set slew_ports $data_slew $clock_slew [port_timing]
  }
}
set_input_transition 0 [all_inputs]

# Load range of each input
# The kit's input pins load less for early than for late delays, and the
# model writes the late load alone. The level above then took its
# driver's early delay at the late load (1.1 ps long at core_clk at SS)
# and read hold at the outputs and setup at the inputs optimistic. Each
# input pin is given both loads of its net.
set scene [sta::cmd_scene]
set input_loads [dict create]
foreach port [all_inputs] {
  set net [[[sta::get_port_pin $port] term] net]
  dict set input_loads [get_full_name $port] [list [expr { [$net capacitance $scene min] * 1e15 }] \
      [expr { [$net capacitance $scene max] * 1e15 }]]
}

# The outputs are measured without input delays, so that the clocks'
# paths to them start at registers only, as in the model.
unset_input_delay [all_inputs -no_clocks]
unset_timing_derate
set late_outputs  [output_timing $clock_output_arcs max]

# Clock-to-output over the clock pins' transitions
# The tables are measured with a ramp of each slew at the clock ports and
# written over the clock pin's transition and the output load, so that
# the level above looks them up at the slew that its own tree drives into
# the pin. With the SDC's BUFx4 edge at the clock ports, which the slice
# drives from BUFx24, the partition's first clock buffer ran 3.1 ps slow
# and the outputs read up to 5.0 ps optimistic on hold at SS.
foreach line $derates {
  eval $line
}
report_worst_slack -max -digits 1
set clock_ports [lsort -unique [dict keys $derated_clocks]]
set late_slews  [dict create]
set early_slews [dict create]
foreach clock_slew $slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  dict set late_slews  $clock_slew [output_timing $clock_output_arcs max]
  dict set early_slews $clock_slew [output_timing $clock_output_arcs min]
}
set_input_transition 0 [get_ports $clock_ports]

# ======================================================================
# Clock-to-output arcs
# ======================================================================
# write_timing_model writes one clock-to-output arc per output and clock
# edge, from the longest path only, and the level above took it for hold
# as well (mac_tx_data[243] 500.6 ps at SS against 234.0 ps early). Each
# arc is therefore written twice, with the late and the early arrivals,
# conditioned on the clock pin's level so that a reader keeps both. With
# no case analysis on the clock, as in any timing run, the late arc then
# serves max analysis and the early arc min analysis.
#
# The model's table runs over the output load and gives the path delay at
# the pin capacitance, the output net without set_load. That delay is
# nonetheless the arrival with the set_load, so the level above counts
# the load twice, once in the delay and once in the table (28 ps on a
# 10 fF slice output at SS). Each row is therefore shifted to give the
# arrival at the pin capacitance plus the SDC's load, measured with the
# derates in force at the row's clock slew. The level above derates the
# view's delays again, so each figure is divided by the SDC's derate of
# its kind.
#
# A table is checked against the late nominal arrival with ideal clock
# ports, which the model's table must give at the pin capacitance.
# Tables that fail are listed in the log and are written all the same,
# since the shifted arrivals do not rest on the model's figure.

set early_derate 1.0
set late_derate  1.0
foreach line $derates {
  if { [regexp {^set_timing_derate (?:-cell_delay )?(?:-data )?-(early|late) ([0-9.]+)$} $line -> kind value] } {
    set ${kind}_derate $value
  }
}
puts "Derates of the level above: early $early_derate, late $late_derate"

# Value of a table over load at a load, interpolated or extrapolated
# along the nearest segment
proc table_value { axis values load } {
  set last [expr { [llength $axis] - 1 }]
  set i 0
  while { $i < $last - 1 && $load > [lindex $axis [expr { $i + 1 }]] } {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr { $i + 1 }]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr { $i + 1 }]]
  return [expr { $y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0) }]
}

proc numbers { text } {
  return [split [string map {" " ""} $text] ","]
}

# Rows of a clock-to-output table, one for each clock slew: the model's
# values moved to the measured arrival at the reference load
proc table_rows { indent values reference arrivals arc rf derate } {
  set rows {}
  foreach clock_slew $::slews {
    set arrival [dict get $arrivals $clock_slew $arc $rf]
    if { $arrival eq "" } {
      return ""
    }
    set shift [expr { $arrival / $derate - $reference }]
    lappend rows "\"[join [lmap value $values { format "%.5f" [expr { $value + $shift }] }] {, }]\""
  }
  return "${indent}values([join $rows ", \\\n$indent       "]);"
}

# ======================================================================
# Rewrite of the views
# ======================================================================

# Rows by data slew and columns by clock slew, as in the kit's libraries
proc check_table { indent ports clocks port clock_port kind edge } {
  set rows {}
  foreach data_slew $::slews {
    set row {}
    foreach clock_slew $::slews {
      set value [margin [dict get $ports $data_slew $clock_slew] $clocks $port $clock_port $kind $edge]
      if { $value eq "" } {
        return ""
      }
      lappend row [format "%.5f" $value]
    }
    lappend rows "\"[join $row {, }]\""
  }
  set axis [join $::slews {, }]
  return [join [list "${indent}index_1(\"$axis\");" "${indent}index_2(\"$axis\");" \
      "${indent}values([join $rows ", \\\n$indent       "]);"] "\n"]
}

set max_text   {}
set min_text   {}
set replaced   0
set kept       {}
set loads_unlike {}
set unlike     {}
set written    0
set late_only  {}
set combinational 0
set table      ""
set axis       {}
set table_head -1
set axis_line  -1
set load_axes  [dict create]
foreach line $text {
  set min_line $line
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name] } {
    set kind ""
  } elseif { [regexp {^\s*timing\(\) \{} $line] } {
    set kind combinational
  } elseif { [regexp {related_pin : "([^"]+)"} $line -> related] } {
  } elseif { [regexp {timing_type : (\w+);} $line -> kind] } {
  } elseif { [regexp {(rise|fall)_constraint\(scalar\)} $line -> edge] } {
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> table] } {
    if { $kind eq "combinational" && $table eq "rise" } {
      incr combinational
    }
    set table_head [llength $max_text]
  } elseif { [regexp {^\s*(rise|fall)_transition\(} $line] } {
    set table ""
  } elseif { [regexp {^\s*index_1\("([^"]+)"\);} $line -> axis_text] } {
    set axis [numbers $axis_text]
    set axis_line [llength $max_text]
  } elseif { [regexp {^\s*bus\(} $line] } {
    set pin_name ""
  } elseif { [regexp {^(\s*)capacitance : ([-0-9.eE+]+);} $line -> indent load] && [dict exists $input_loads $pin_name] } {
    lassign [dict get $input_loads $pin_name] early late
    if { abs($late - $load) >= 0.001 } {
      lappend loads_unlike "$pin_name $load $late"
    }
    foreach rf {rise fall} {
      append line [format "\n%s%s_capacitance_range (%.4f, %.4f);" $indent $rf $early $late]
    }
    set min_line $line
  } elseif { [regexp {^(\s*)values\("([-0-9.]+)"\);$} $line -> indent value] && $kind in {hold_rising setup_rising} } {
    set nominal [margin $nominal_ports $nominal_clocks $pin_name $related $kind $edge]
    set measured [check_table $indent $slew_ports $derated_clocks $pin_name $related $kind $edge]
    if { $nominal ne "" && $measured ne "" && abs($nominal - $value) < 0.01 } {
      lset max_text end [string map {(scalar) (check_slews)} [lindex $max_text end]]
      lset min_text end [lindex $max_text end]
      set line $measured
      set min_line $line
      incr replaced
    } else {
      lappend kept "$pin_name $kind $edge"
    }
  } elseif { [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values_text] && $kind in {rising_edge falling_edge} && $table ne "" } {
    set arc      "$pin_name $related $kind"
    set values   [numbers $values_text]
    set pin_load [dict get $clock_output_arcs $arc]
    set sdc_load [expr { [dict exists $loads $pin_name] ? [dict get $loads $pin_name] : 0.0 }]
    set late     [dict get $late_outputs $arc $table]
    set reference ""
    if { [llength $axis] == [llength $values] && [llength $axis] >= 2 && $table_head >= 0 && $axis_line > $table_head } {
      set reference [table_value $axis $values [expr { $pin_load + $sdc_load }]]
    }
    set late_rows  [expr { $reference eq "" ? "" : [table_rows $indent $values $reference $late_slews $arc $table $late_derate] }]
    set early_rows [expr { $reference eq "" ? "" : [table_rows $indent $values $reference $early_slews $arc $table $early_derate] }]
    if { $late_rows eq "" || $early_rows eq "" } {
      lappend late_only "$arc $table"
    } else {
      # Over the clock pin's transition, then the output load
      set template "clock_output_[llength $axis]"
      dict set load_axes [llength $axis] 1
      regexp {^(\s*)} [lindex $max_text $axis_line] -> axis_indent
      set axis_text "${axis_indent}index_1(\"[join $::slews {, }]\");\n${axis_indent}index_2(\"[join $axis {, }]\");"
      set head [regsub {\(\w+\)} [lindex $max_text $table_head] "($template)"]
      lset max_text $table_head $head
      lset min_text $table_head $head
      lset max_text $axis_line $axis_text
      lset min_text $axis_line $axis_text
      set line     $late_rows
      set min_line $early_rows
      incr written
      if { $late eq "" || abs([table_value $axis $values $pin_load] - $late) >= 0.01 } {
        lappend unlike "$arc $table"
      }
    }
    set table_head -1
  }
  lappend max_text $line
  lappend min_text $min_line
}

# Every clock-to-output table must have its early and late rows
if { [llength $late_only] } {
  puts "Clock-to-output tables without both arrivals: [llength $late_only]"
  foreach arc $late_only {
    puts "  missing: $arc"
  }
  error "[llength $late_only] clock-to-output tables could not be measured"
}

# ======================================================================
# One view with both arcs
# ======================================================================
# Each clock-to-output group is written with its late tables when the
# clock pin is high and again with its early tables when it is low. Other
# groups are alike in both texts.

proc group_last { lines first } {
  set depth 0
  for { set i $first } { $i < [llength $lines] } { incr i } {
    set item  [lindex $lines $i]
    set depth [expr { $depth + [regexp -all {\{} $item] - [regexp -all {\}} $item] }]
    if { $depth == 0 } {
      return $i
    }
  }
  error "timing group at line $first has no end"
}

proc conditioned { group clock level } {
  set result {}
  foreach item $group {
    lappend result $item
    if { [regexp {^(\s*)related_pin : } $item -> indent] } {
      lappend result "${indent}when : \"$level$clock\";" "${indent}sdf_cond : \"$clock == 1'b[expr { $level eq "" ? 1 : 0 }]\";"
    }
  }
  return $result
}

set view_text {}
set doubled 0
set i 0
while { $i < [llength $max_text] } {
  set item [lindex $max_text $i]
  if { [regexp {^\s*timing\(\) \{} $item] } {
    set last  [group_last $max_text $i]
    set group [lrange $max_text $i $last]
    if { [regexp {timing_type : (rising|falling)_edge;} [join $group "\n"]] } {
      regexp {related_pin : "([^"]+)"} [join $group "\n"] -> clock
      lappend view_text {*}[conditioned $group $clock ""]
      lappend view_text {*}[conditioned [lrange $min_text $i $last] $clock "!"]
      incr doubled
      set i [expr { $last + 1 }]
      continue
    }
  }
  lappend view_text $item
  incr i
}

# Templates of the tables, ahead of the model's own
set template [list "  lu_table_template(check_slews) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    variable_2 : related_pin_transition;" \
    "    index_1(\"[join $slews {, }]\");" \
    "    index_2(\"[join $slews {, }]\");" \
    "  \}"]
foreach size [lsort -integer [dict keys $load_axes]] {
  lappend template "  lu_table_template(clock_output_$size) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $slews {, }]\");" \
      "    index_2(\"[join [lrange {1 2 4 8 16 32 64 128 256 512} 0 [expr { $size - 1 }]] {, }]\");" \
      "  \}"
}
set first [lsearch -regexp $view_text {^\s*(lu_table_template|type|cell)\s*\(}]
set view_text [linsert $view_text $first {*}$template]

set handle [open $view w]
puts -nonewline $handle [join $view_text "\n"]
close $handle

puts "Derated checks: $replaced arcs replaced, [llength $kept] kept"
foreach arc $kept {
  puts "  kept: $arc"
}
puts "Input loads unlike the model's: [llength $loads_unlike]"
foreach load $loads_unlike {
  puts "  load: $load"
}
puts "Clock-to-output tables over [llength $slews] clock slews: $written, in $doubled groups written late and early"
puts "Clock-to-output tables unlike the late arrival: [llength $unlike]"
foreach arc $unlike {
  puts "  unlike: $arc"
}
puts "Combinational tables, late in both arcs: $combinational"

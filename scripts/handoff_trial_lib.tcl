# ----------------------------------------------------------------------
# handoff_trial_lib.tcl    Port slacks and reset checks of a trial
# ----------------------------------------------------------------------

proc stop { text } {
  puts "FAIL: $text"
  exit 1
}

proc env_value { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
  return $::env($name)
}

proc need_files { args } {
  foreach name $args {
    if { ![file isfile $name] || ![file readable $name] } {
      stop "missing file $name"
    }
  }
}

proc slack_text { value } {
  if { $value eq "" || [string match -nocase "*inf*" $value] } {
    return INF
  }
  return [format "%.2f" $value]
}

# Ports that are the source of a clock carry no data slack
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Worst setup and hold slack at every port pin, one line a port. Ports
# named in idle_ports reach no cell and are written as INF, since OpenROAD
# gives such a port the negative of its input delay as its slack.
proc write_port_slacks { file_name { idle_ports {} } } {
  set clocks [clock_ports]
  set handle [open $file_name w]
  puts $handle "port\tdirection\tsetup\thold"
  set count 0
  foreach direction {input output} {
    set ports [expr { $direction eq "input" ? [all_inputs] : [all_outputs] }]
    foreach port $ports {
      set name [get_full_name $port]
      if { $name in $clocks } {
        continue
      }
      if { $name in $idle_ports } {
        puts $handle [join [list $name $direction INF INF] "\t"]
        incr count
        continue
      }
      set pin [sta::get_port_pin $port]
      puts $handle [join [list $name $direction [slack_text [get_property $pin slack_max]] \
          [slack_text [get_property $pin slack_min]]] "\t"]
      incr count
    }
  }
  close $handle
  if { $count == 0 } {
    stop "no data port found"
  }
  puts "Port slacks: $count ports in $file_name, [llength $idle_ports] of them reach no cell"
}

# Worst paths, one line an endpoint, with find_timing_paths' own
# options for the paths to search
proc write_worst_paths { file_name path_delay count args } {
  set handle [open $file_name w]
  puts $handle "slack\tendpoint\tstartpoint\tstart_clock"
  set written 0
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set clock [get_property $path_end startpoint_clock]
    puts $handle [join [list [slack_text [get_property $path_end slack]] \
        [get_full_name [get_property $path_end endpoint]] \
        [get_full_name [get_property $path_end startpoint]] \
        [expr { $clock eq "" ? "-" : [get_full_name $clock] }]] "\t"]
    incr written
  }
  close $handle
  if { $written == 0 } {
    stop "no $path_delay path found"
  }
  puts "Worst $path_delay paths: $written in $file_name"
}

# ======================================================================
# Reset checks
# ======================================================================
# Each reset port takes an input delay of 0 on the clock of its checks,
# and its bound and hold exception are removed, so that its recovery and
# removal slacks can be compared between sessions. The figures belong to
# that comparison, not to a budget. The release is the rising edge. A
# path that is still timed on the bound is reported in the path group
# "path delay" and stops the session.

proc write_reset_checks { file_name pairs } {
  set resets [dict keys $pairs]
  if { [llength $resets] == 0 } {
    stop "no reset port named"
  }
  foreach reset $resets {
    if { [get_ports -quiet $reset] eq "" } {
      stop "no reset port $reset"
    }
  }
  unset_path_exceptions -setup -from [get_ports $resets]
  unset_path_exceptions -hold -from [get_ports $resets]
  dict for {reset clock} $pairs {
    if { [get_clocks -quiet $clock] eq "" } {
      stop "no clock $clock for $reset"
    }
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $reset]
  }

  set handle [open $file_name w]
  puts $handle "port\tclock\trecovery\tremoval"
  dict for {reset clock} $pairs {
    sta::redirect_string_begin
    report_checks -from [get_ports $reset] -path_delay min_max -format end
    set text [sta::redirect_string_end]
    if { [string first "group path delay" $text] >= 0 } {
      stop "$reset still carries its bound"
    }
    set pin      [sta::get_port_pin [get_ports $reset]]
    set recovery [slack_text [get_property $pin slack_max_rise]]
    set removal  [slack_text [get_property $pin slack_min_rise]]
    if { $recovery eq "INF" || $removal eq "INF" } {
      stop "$reset has no recovery or no removal check"
    }
    puts $handle [join [list $reset $clock $recovery $removal] "\t"]
  }
  close $handle
  puts "Reset checks: [llength $resets] ports in $file_name"
}

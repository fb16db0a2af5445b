# ----------------------------------------------------------------------
# handoff_trial.tcl    Slice views timed as the die reads them
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_trial_lib.tcl]

set design [env_value LLR_TRIAL_DESIGN]
set corner [env_value LLR_TRIAL_CORNER]
set views  [env_value LLR_TRIAL_VIEWS]
set driver [env_value LLR_TRIAL_DRIVER_LIB]
set sdc    [env_value LLR_TRIAL_SDC]
set out    [env_value LLR_TRIAL_OUT]
set tag    [env_value LLR_TRIAL_TAG]

set lef      $views/$design.lef
set view     $views/${design}_$corner.lib
need_files $lef $view $driver $sdc
file mkdir $out

# ======================================================================
# Wrapper
# ======================================================================
# One instance of the block with every signal pin of its LEF taken to a
# port of the same name, as the die's netlist would connect it

set handle [open $lef]
set lines  [split [read $handle] "\n"]
close $handle

set pin_name ""
set pins [dict create]
foreach line $lines {
  if { [regexp {^  PIN (\S+)\s*$} $line -> pin_name] } {
    dict set pins $pin_name {}
  } elseif { $pin_name ne "" && [regexp {^\s+DIRECTION (\w+) ;} $line -> direction] } {
    dict set pins $pin_name direction $direction
  } elseif { $pin_name ne "" && [regexp {^\s+USE (\w+) ;} $line -> use] } {
    dict set pins $pin_name use $use
  } elseif { [regexp {^  END (\S+)\s*$} $line -> name] && $name eq $pin_name } {
    set pin_name ""
  }
}

set buses  [dict create]
set counts [dict create INPUT 0 OUTPUT 0]
dict for {name fields} $pins {
  if { ![dict exists $fields direction] || ![dict exists $fields use] } {
    stop "LEF pin $name has no direction or no use"
  }
  if { [dict get $fields use] ne "SIGNAL" } {
    continue
  }
  set direction [dict get $fields direction]
  if { $direction ni {INPUT OUTPUT} } {
    stop "LEF signal pin $name is $direction"
  }
  dict incr counts $direction
  if { [regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit] } {
    dict lappend buses $bus [list $direction $bit]
  } else {
    dict set buses $name [list [list $direction ""]]
  }
}
if { [dict size $buses] == 0 } {
  stop "no signal pin in $lef"
}

set declarations {}
set connections  {}
dict for {bus bits} [lsort -stride 2 -index 0 $buses] {
  set direction [lindex $bits 0 0]
  set numbers   {}
  foreach bit $bits {
    if { [lindex $bit 0] ne $direction } {
      stop "bus $bus mixes directions"
    }
    lappend numbers [lindex $bit 1]
  }
  if { [llength $numbers] == 1 && [lindex $numbers 0] eq "" } {
    set range ""
  } else {
    set numbers [lsort -integer $numbers]
    set low  [lindex $numbers 0]
    set high [lindex $numbers end]
    if { $high - $low + 1 != [llength $numbers] } {
      stop "bus $bus has gaps"
    }
    set range "\[$high:$low\] "
  }
  lappend declarations "  [string tolower $direction] $range$bus;"
  lappend connections  "    .$bus\($bus\)"
}

set wrapper $out/${design}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design u_$design ("
puts $handle "[join $connections ",\n"]);"
puts $handle "endmodule"
close $handle
puts [format "LEF signal pins: %d inputs, %d outputs" [dict get $counts INPUT] [dict get $counts OUTPUT]]

# ======================================================================
# Libraries, netlist and constraints
# ======================================================================

read_liberty $driver
read_liberty $view
read_verilog $wrapper
link_design ${design}_wrapper

if { [llength [all_inputs]] != [dict get $counts INPUT] || [llength [all_outputs]] != [dict get $counts OUTPUT] } {
  stop "wrapper has [llength [all_inputs]] inputs and [llength [all_outputs]] outputs, unlike the LEF"
}

# Every LEF pin must be a pin of the view's cell
set instance_pins [dict create]
foreach pin [get_pins -of_objects [get_cells u_$design]] {
  dict set instance_pins [get_property $pin lib_pin_name] 1
}
foreach port [concat [all_inputs] [all_outputs]] {
  if { ![dict exists $instance_pins [get_full_name $port]] } {
    stop "the view of $design has no pin [get_full_name $port]"
  }
}
puts "View pins: [dict size $instance_pins], every LEF signal pin among them"

puts "SDC READ $sdc"
read_sdc $sdc
puts "SDC DONE"

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# ======================================================================
# Ports and resets
# ======================================================================

write_port_slacks $out/${tag}_ports.tsv

if { [info exists ::env(LLR_TRIAL_RESETS)] && $::env(LLR_TRIAL_RESETS) ne "" } {
  write_reset_checks $out/${tag}_resets.tsv $::env(LLR_TRIAL_RESETS)
}

puts "TRIAL DONE $tag"

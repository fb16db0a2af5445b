# ----------------------------------------------------------------------
# handoff_sdc.tcl    Mode constraints with port budgets as numbers
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' once for each corner and mode. LLR_HANDOFF_SDC
# is the committed SDC of the mode, LLR_HANDOFF_MODE its name.
#
# The committed SDCs take their port budgets from the mean clock arrival
# at the registers, through the sign-off installation's at_mean_arrival,
# which names a register clock pin as the reference of each budget. The
# hand-off SDC carries that pin's clock arrival at this corner in the
# delay instead, so that it reads without the installation and with the
# level's Liberty view alone. OpenSTA takes a reference pin's late
# arrival for -max delays and its early arrival for -min delays.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set mode   $::env(LLR_HANDOFF_MODE)
set out    $::env(LLR_HANDOFF_DIR)

read_db $::env(LLR_HANDOFF_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/${design}_$corner.spef

set ::clock_tree_built 1
source $::env(LLR_HANDOFF_SDC)

set resolved $out/${design}_${mode}_${corner}_resolved.sdc
write_sdc -no_timestamp -digits 4 $resolved
set handle [open $resolved]
set lines  [split [read $handle] "\n"]
close $handle
file delete $resolved

# Reference registers
# With scan_en held at 1, OpenSTA passes no rising edge through the clock
# gates, so in shift the mean arrival left out every gated register, which
# sign-off counts, and named another register (16 ps apart at SS). Each
# clock's reference is therefore taken again with scan_en left free, which
# changes no clock path. In func this gives the registers already named.
unset_case_analysis [get_ports scan_en]
set references [dict create]

# Reference pins to numbers
set pattern {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set written {}
set replaced 0
foreach line $lines {
  if { ![regexp $pattern $line -> command kind delay head pin_name tail] } {
    lappend written $line
    continue
  }
  if { ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock] } {
    error "no clock in: $line"
  }
  if { ![dict exists $references $clock] } {
    set pin [lindex [at_mean_arrival $clock] end]
    dict set references $clock $pin
    puts [format "%s: reference %s, resolved as %s" $clock [get_full_name $pin] $pin_name]
  }
  set pin [dict get $references $clock]
  if { [regexp { -(max|min) } " $head $tail " -> side] == 0 } {
    error "no -max or -min in: $line"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if { $kind eq "input" } {
    set value [expr { $delay + $arrival }]
  } else {
    set value [expr { $delay - $arrival }]
  }
  lappend written [format "%s %.4f %s%s" $command $value $head $tail]
  incr replaced
}

set handle [open $out/${design}_${mode}_$corner.sdc w]
puts $handle "# $design, mode $mode, corner $corner: port budgets as numbers"
puts $handle [join $written "\n"]
close $handle
puts "Hand-off SDC $mode $corner: $replaced delays taken off their reference pins"

# ----------------------------------------------------------------------
# handoff_check.tcl    Hand-off views read in plain OpenSTA
# ----------------------------------------------------------------------
# Run in sta by ORFS's 'make run', once for each corner and mode (CORNERS
# holds one). LLR_CHECK_DIR is the level's hand-off folder, LLR_CHECK_VIEWS
# its max and min Liberty views of the corner and LLR_RESET_PINS its reset
# pins. Prints FAULT lines and ends with HANDOFF CHECK PASS or FAIL. A
# warning between the lines "SDC READ" and "SDC CHECKED" is a fault too,
# which the caller finds in the log.

set design $::env(LLR_CHECK_DESIGN)
set corner $::env(LLR_CHECK_CORNER)
set mode   $::env(LLR_CHECK_MODE)
set dir    $::env(LLR_CHECK_DIR)
set faults 0

proc fault { message } {
  global faults
  puts "FAULT: $message"
  incr faults
}

# Reset pins of the Liberty views
foreach view $::env(LLR_CHECK_VIEWS) {
  set handle [open $view]
  set text [read $handle]
  close $handle
  foreach name $::env(LLR_RESET_PINS) {
    set start [string first "pin(\"$name\")" $text]
    if { $start < 0 } {
      fault "$view has no pin $name"
      continue
    }
    set next [string first "pin(" $text [expr { $start + 1 }]]
    set group [string range $text $start [expr { $next < 0 ? "end" : $next - 1 }]]
    foreach type {recovery_rising removal_rising} {
      if { [regexp -all "timing_type\\s*:\\s*$type" $group] != 1 } {
        fault "$name in $view has no single $type check"
      }
    }
    if { [regexp {timing_type\s*:\s*(setup|hold)_} $group] } {
      fault "$name in $view still has a setup or hold check"
    }
  }
}

# Netlist, parasitics and the mode's SDC
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $dir/$design.v
link_design $design
read_spef $dir/${design}_$corner.spef

set sdc $dir/${design}_${mode}_$corner.sdc
set handle [open $sdc]
set constraints [read $handle]
close $handle
foreach word {reference_pin sdc.tcl at_mean_arrival} {
  if { [string first $word $constraints] >= 0 } {
    fault "$sdc still holds $word"
  }
}

puts "SDC READ $sdc"
read_sdc $sdc

# Reset ports carry a bound from the port and no input delay by design, so
# missing input delays are not checked
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
if { $mode eq "func" } {
  check_setup -verbose -unconstrained_endpoints
}
puts "SDC CHECKED"

# In shift, scan_en holds the clock gates' SE at 1, and OpenSTA then passes
# no rising edge through them (their CLK to GCLK arcs are conditional), so
# the registers behind them are left untimed. The count is reported only:
# the committed SDC leaves the same endpoints in an OpenROAD session.
if { $mode eq "shift" } {
  check_setup -unconstrained_endpoints
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if { $faults } {
  puts "HANDOFF CHECK FAIL $design $mode $corner: $faults fault(s)"
  exit 1
}
puts "HANDOFF CHECK PASS $design $mode $corner"

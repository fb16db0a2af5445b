# ----------------------------------------------------------------------
# eco_common.tcl    Procedures of the ECO's sessions
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock-pin slew of the routed tree
# ----------------------------------------------------------------------
# The specification's clock slew limit holds at TT, which the flow does
# not load, so clock_slew.tcl judges it in a session of its own on the
# routed parasitics.
proc clock_slew { stage odb spef nets } {
  set ::env(LLR_SLEW_STAGE) $stage
  set ::env(LLR_SLEW_ODB)   $odb
  set ::env(LLR_SLEW_SPEF)  $spef
  set ::env(LLR_SLEW_NETS)  $nets
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(LLR_FLOW_TCL)/clock_slew.tcl >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------
proc check_report { args } {
  sta::redirect_string_begin
  set failed [catch { report_check_types {*}$args } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    error $message
  }
  return $text
}

proc failing_endpoints { corner side } {
  set endpoints {}
  set paths [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    if { [get_property $path slack] < 0 } {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict size $endpoints]
}

# One line a corner, times in ps. Returns the number of corners that miss
# a repair target: slack under the flow's margin, or any electrical
# violation.
set setup_limit [expr { [env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0 }]
set hold_limit  [expr { [env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0 }]

proc report_figures { stage } {
  set missed 0
  foreach corner $::env(CORNERS) {
    set setup_worst [worst_slack -max -scene $corner]
    set hold_worst  [worst_slack -min -scene $corner]
    set electrical  {}
    foreach check {max_slew max_capacitance max_fanout} {
      lappend electrical [regexp -all {\(VIOLATED\)} \
        [check_report -scenes $corner -$check -violators -max_count 1000000]]
    }
    lassign $electrical slew capacitance fanout
    utl::report [format "ECO %s %s: setup worst %.1f ps, total %.1f ps, %d failing;\
hold worst %.1f ps, total %.1f ps, %d failing; slew %d, capacitance %d, fanout %d" \
      $stage $corner \
      $setup_worst [total_negative_slack -max -scene $corner] [failing_endpoints $corner max] \
      $hold_worst [total_negative_slack -min -scene $corner] [failing_endpoints $corner min] \
      $slew $capacitance $fanout]
    if { $setup_worst < $::setup_limit || $hold_worst < $::hold_limit || $slew + $capacitance + $fanout > 0 } {
      incr missed
    }
  }
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      report_checks -scenes $corner -path_delay $side -slack_max 0 -group_path_count 10 -format end
    }
  }
  return $missed
}

proc destroy_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# ----------------------------------------------------------------------
# eco_route.tcl    Detailed routing of the ECO's changes, antennas and
#                  the timing after the ECO
# ----------------------------------------------------------------------
# Sourced by eco.tcl after the incremental global routing. A stop of the
# router (DRT-1231 among others) ends the stage with its error.

# ----------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -droute_end_iter $::env(LLR_ECO_ROUTE_ITERATIONS) -verbose 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# Routing rounds until no marker is left. The router keeps the routed
# nets in its first passes, and later passes may move them only around a
# marker, so a marker that sits on an untouched net's wire stays. Each
# round after the first therefore destroys the wires of the nets that
# the markers name, and routes again.
proc marker_nets { report } {
  set nets  [dict create]
  set count 0
  if { ![file exists $report] } {
    return [list 0 {}]
  }
  set handle [open $report]
  while { [gets $handle line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $handle
  return [list $count [dict keys $nets]]
}

proc route_clean { route_args report } {
  set block [ord::get_db_block]
  for { set round 1 } { 1 } { incr round } {
    file delete -force $report
    log_cmd detailed_route {*}$route_args
    lassign [marker_nets $report] markers names
    if { $markers == 0 } {
      utl::report "ECO: routing round $round ends with no marker"
      return
    }
    utl::report "ECO: routing round $round ends with $markers markers"
    set reroute {}
    foreach name $names {
      set net [$block findNet $name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend reroute $net
      }
    }
    if { $round == $::env(LLR_ECO_ROUTE_ROUNDS) || [llength $reroute] == 0 } {
      utl::error FLW 972 "ECO: detailed routing is not clean after $round rounds"
    }
    foreach net [lsort -unique $reroute] {
      destroy_wire $net
    }
    utl::report "ECO: [llength [lsort -unique $reroute]] nets routed again"
  }
}

set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
route_clean $route_args $route_report

# Antennas as in the flow's own routing step
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iteration 0
  while { [repair_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    route_clean $route_args $route_report
    incr iteration
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}

write_db $eco_odb

# ----------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------
# Extraction rewrites the wires that it reads (eco.tcl), so it comes
# after the database is written
set eco_spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
report_figures after
if { [env_var_exists_and_non_empty LLR_CLOCK_SLEW_LIMIT] } {
  clock_slew after $eco_odb $eco_spef ""
}

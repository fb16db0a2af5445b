# ----------------------------------------------------------------------
# eco_route.tcl    Detailed routing of the ECO's changes, antennas and
#                  the timing after the ECO
# ----------------------------------------------------------------------
# Sourced by eco.tcl after the incremental global routing. The router
# keeps the design that it read for every later call in its session, and
# a call that stops on DRT-1231 (a pin without an access point) leaves
# that design part-routed: in release run 3's slice ECO the first call
# stopped in its first pass with 172 violations, and the next two calls
# in the same session then ended with 175 markers each, in every pass.
# After such a stop the wires of the pins' nets are therefore destroyed,
# the database is written, and routing goes on in a fresh session of
# this script (LLR_ECO_FRESH counts them), which then also writes the
# result and reports the timing after the ECO.

if { ![info exists ::env(LLR_ECO_ACCESS_REACH)] } {
  set ::env(LLR_ECO_ACCESS_REACH) 3
}
set fresh [expr { [info exists ::env(LLR_ECO_FRESH)] ? $::env(LLR_ECO_FRESH) : 0 }]
set retry_odb $::env(OBJECTS_DIR)/5_2_eco_retry.odb
if { $fresh > 0 } {
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  source $::env(LLR_FLOW_TCL)/eco_common.tcl
  read_db $retry_odb
  set eco_odb   $::env(LLR_ECO_ODB)
  set ::eco_odb $eco_odb
  utl::report "ECO: routing goes on in fresh session $fresh"
}
set block [ord::get_db_block]

# The last fresh session routes every signal net again from its guides,
# as the flow's routing step did without a stop; this served a routed
# block's ECO in the tool notes ('signoff help closing', ECOs).
if { $fresh == 3 } {
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::report "ECO: fresh session $fresh routes all $count signal nets from their guides"
}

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
# the markers name, and of a net whose pin the router found without an
# access point (DRT-1231), and routes again.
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

proc pin_net { pin } {
  set block [ord::get_db_block]
  if { [string match PIN/* $pin] } {
    return [[$block findBTerm [string range $pin 4 end]] getNet]
  }
  set separator [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $separator - 1 }]]]
  return [[$inst findITerm [string range $pin [expr { $separator + 1 }] end]] getNet]
}

proc pin_inst { pin } {
  set block [ord::get_db_block]
  return [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
}

proc nearby_nets { inst reach } {
  set nets {}
  if { $inst eq "NULL" } {
    return $nets
  }
  set block [ord::get_db_block]
  set reach [expr { int($reach * [$block getDbUnitsPerMicron]) }]
  set box   [$inst getBBox]
  set x0 [expr { [$box xMin] - $reach }]
  set x1 [expr { [$box xMax] + $reach }]
  set y0 [expr { [$box yMin] - $reach }]
  set y1 [expr { [$box yMax] + $reach }]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1 } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc route_clean { route_args report } {
  set block [ord::get_db_block]
  for { set round 1 } { 1 } { incr round } {
    file delete -force $report
    utl::teeStringBegin
    set failed [catch { log_cmd detailed_route {*}$route_args } message]
    set route_log [utl::teeStringEnd]
    set reroute {}
    if { $failed } {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if { ![string match *DRT-1231* $message] || [llength $pins] == 0 } {
        error $message
      }
      foreach {line pin} $pins {
        utl::report "ECO: $pin has no access point"
        lappend reroute [pin_net $pin]
        # The cells round the pin keep their places, so another net's kept
        # wire may hold its access: the nets of every cell within
        # LLR_ECO_ACCESS_REACH um of the pin's cell lose their wires too.
        lappend reroute {*}[nearby_nets [pin_inst $pin] $::env(LLR_ECO_ACCESS_REACH)]
      }
      set fresh [expr { [info exists ::env(LLR_ECO_FRESH)] ? $::env(LLR_ECO_FRESH) : 0 }]
      if { $fresh >= 3 } {
        utl::error FLW 979 "ECO: the router stopped on pins without access points in $fresh fresh sessions"
      }
      foreach net [lsort -unique $reroute] {
        destroy_wire $net
      }
      write_db $::env(OBJECTS_DIR)/5_2_eco_retry.odb
      utl::report "ECO: [llength [lsort -unique $reroute]] nets lose their wires, routing goes on in a fresh session"
      set ::env(LLR_ECO_FRESH) [expr { $fresh + 1 }]
      set ::env(LLR_ECO_ODB)   $::eco_odb
      exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(LLR_FLOW_TCL)/eco_route.tcl >@ stdout 2>@ stderr
      return fresh
    } else {
      lassign [marker_nets $report] markers names
      foreach name $names {
        set net [$block findNet $name]
        if { $net ne "NULL" && ![$net isSpecial] } {
          lappend reroute $net
        }
      }
    }
    if { $markers == 0 } {
      utl::report "ECO: routing round $round ends with no marker"
      return clean
    }
    if { $markers > 0 } {
      utl::report "ECO: routing round $round ends with $markers markers"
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

# A fresh session has written the result and its figures
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [route_clean $route_args $route_report] eq "fresh" } {
  return
}

# Antennas as in the flow's own routing step
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iteration 0
  while { [repair_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    if { [route_clean $route_args $route_report] eq "fresh" } {
      return
    }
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
# Extraction comes after the database is written, for the reason above
set eco_spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
if { $fresh > 0 } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  source $::env(LLR_FLOW_SDC)
}
report_figures after
if { [env_var_exists_and_non_empty LLR_CLOCK_SLEW_LIMIT] } {
  clock_slew after $eco_odb $eco_spef ""
}

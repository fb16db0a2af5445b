# ----------------------------------------------------------------------
# eco.tcl    Timing ECO of a routed level before fill
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' between detailed routing and fill. The route
# rule has renamed the router's result to 5_2_route_base.odb; this script
# writes 5_2_route.odb, which fill then reads.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base_odb  $::env(RESULTS_DIR)/5_2_route_base.odb
set eco_odb   $::env(RESULTS_DIR)/5_2_route.odb
set base_spef $::env(OBJECTS_DIR)/5_2_route_base.spef

# ----------------------------------------------------------------------
# Parasitics of the routed base
# ----------------------------------------------------------------------
# extract_parasitics rewrites the wires that it reads and drops the
# router's patches, so a database written after it is no longer the
# routed one. The base is therefore extracted in a session of its own.
set extract_script $::env(OBJECTS_DIR)/5_2_eco_extract.tcl
set handle [open $extract_script w]
puts $handle [list read_db $base_odb]
puts $handle [list define_process_corner -ext_model_index 0 X]
puts $handle [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $handle [list write_spef $base_spef]
close $handle
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extract_script \
  >@ stdout 2>@ stderr

read_db $base_odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_spef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets count from the clock arrivals of the extracted tree
set ::clock_tree_built 1
source $::env(LLR_FLOW_SDC)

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

set missed [report_figures before]
if { $missed == 0 } {
  utl::report "ECO: no corner misses a target, 5_2_route.odb is the routed base unchanged"
  file copy -force $base_odb $eco_odb
  exit
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
set block [ord::get_db_block]

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_net { net } {
  expr { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} }
}

# Cells and nets before the repair
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set place_before($name)  [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if { [signal_net $net] } {
    set pins_before([$net getName]) [net_pins $net]
  }
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# No parasitics source is set, so that the nets which the repair keeps
# hold their extracted values, where an estimate would replace them. New
# nets carry their pin loads only until the extraction after routing, and
# the repair commands warn about that (EST-0027). Slew and capacitance are
# therefore repaired to LLR_ECO_LIMIT_MARGIN percent under their limits.
log_cmd global_route -start_incremental

log_cmd repair_design -verbose \
  -slew_margin $::env(LLR_ECO_LIMIT_MARGIN) -cap_margin $::env(LLR_ECO_LIMIT_MARGIN)
repair_timing_helper -setup

# repair_timing upsizes by drive resistance, and on the port paths into
# the partitions it kept a BUFx3 where a BUFx4f or larger meets (a BUFx4
# is slower there than the BUFx3). Each cell that drives a path within
# LLR_ECO_SETUP_GUARD ps of failing setup therefore tries all its
# equivalent cells, and the one with the best total negative slack, then
# the best slack at that endpoint, stays.
proc endpoint_slack { pin } {
  get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack
}

# A path object is invalid once a cell changes, so the endpoint and the
# drivers of each path are listed first.
set jobs {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(LLR_ECO_SETUP_GUARD) \
                -group_path_count 10 -endpoint_path_count 1] {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
      lappend drivers [get_cells -of_objects $pin]
    }
  }
  lappend jobs [get_property $path endpoint] $drivers
}

set tried {}
foreach {endpoint drivers} $jobs {
  foreach inst $drivers {
    set name [get_full_name $inst]
    if { [dict exists $tried $name] || ![[[sta::sta_to_db_inst $inst] getMaster] isCore] } {
      continue
    }
    dict set tried $name 1
    set original [get_property $inst ref_name]
    set best     [list [total_negative_slack -max] [endpoint_slack $endpoint] $original]
    set lib_cell [lindex [get_lib_cells -of_objects $inst] 0]
    sta::make_equiv_cells [$lib_cell liberty_library]
    foreach cell [sta::find_equiv_cells $lib_cell] {
      if { [get_property $cell dont_use] || [get_name $cell] eq $original } {
        continue
      }
      replace_cell $inst [get_name $cell]
      set score [list [total_negative_slack -max] [endpoint_slack $endpoint] [get_name $cell]]
      if { [lindex $score 0] > [lindex $best 0]
           || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1]) } {
        set best $score
      }
    }
    replace_cell $inst [lindex $best 2]
    if { [lindex $best 2] ne $original } {
      utl::report "ECO: $name $original to [lindex $best 2]"
    }
  }
}

repair_timing_helper -hold

# Only new and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
       && $master_before($name) eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, were resized or moved lose their wires
set added   0
set resized 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists master_before($name)] } {
    incr added
  } elseif { $master_before($name) ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { $place_before($name) eq [list {*}[$inst getLocation] [$inst getOrient]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [signal_net [$iterm getNet]] } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [signal_net $net] && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]) } {
    dict set touched $name 1
  }
}

proc destroy_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

foreach name [dict keys $touched] {
  destroy_wire [$block findNet $name]
}
utl::report "ECO: $added cells added, $resized resized, [dict size $touched] nets to reroute"

log_cmd global_route -end_incremental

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
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that the ECO did not touch. That net's wire is
# destroyed as well and the routing run again.
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { ![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == 3 } {
    error $message
  }
  foreach {line pin} $pins {
    if { [string match PIN/* $pin] } {
      set net [[$block findBTerm [string range $pin 4 end]] getNet]
    } else {
      set separator [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $separator - 1 }]]]
      set net [[$inst findITerm [string range $pin [expr { $separator + 1 }] end]] getNet]
    }
    utl::report "ECO: $pin has no access point, rerouting [$net getName]"
    destroy_wire $net
  }
}
regexp {.*Number of violations = ([0-9]+)} $route_log -> route_violations
utl::report "ECO: detailed routing ends with [expr { [info exists route_violations] ? $route_violations : 0 }] violations"

# Antennas as in the flow's own routing step
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set iteration 0
  while { [repair_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    detailed_route {*}$route_args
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
report_figures after

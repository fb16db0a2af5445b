# ----------------------------------------------------------------------
# eco.tcl    Timing ECO of a routed level before fill
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' between detailed routing and fill. The route
# rule has renamed the router's result to 5_2_route_base.odb; this script
# writes 5_2_route.odb, which fill then reads.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Settings of a level that leaves them out
foreach {name value} {LLR_ECO_PAD_SITES 1 LLR_ECO_ROUTE_ROUNDS 3 LLR_ECO_ROUTE_ITERATIONS 12
                    LLR_ECO_HOLD_BUFFER BUFx2_ASAP7_75t_R LLR_ECO_HOLD_TARGET 2
                    LLR_ECO_HOLD_SETUP_ROOM 40 LLR_ECO_SIZE_TRIAL 0 LLR_ECO_SPLIT 1
                    LLR_ECO_HOLD_ROUNDS 8 LLR_ECO_SLEW_BUFFER BUFx8_ASAP7_75t_L
                    LLR_SPLIT_SPAN 40} {
  if { ![env_var_exists_and_non_empty $name] } {
    set ::env($name) $value
  }
}

# A second round (LLR_ECO_BASE) starts from the first round's result
set base      [expr { [env_var_exists_and_non_empty LLR_ECO_BASE] ? $::env(LLR_ECO_BASE) : "5_2_route_base" }]
set base_odb  $::env(RESULTS_DIR)/$base.odb
set eco_odb   $::env(RESULTS_DIR)/5_2_route.odb
set base_spef $::env(OBJECTS_DIR)/$base.spef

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

# ----------------------------------------------------------------------
# Clock-pin slew of the routed tree
# ----------------------------------------------------------------------
# The specification's clock slew limit holds at TT, which the flow does
# not load, so clock_slew.tcl judges it in a session of its own on the
# routed parasitics. The tree step splits long leaves on the placement
# estimate, which took clock wires at the M5 figures while the leaves
# route on M2 and M3: run llr_slice_route_4 read 75.96 ps at TT on 14 of
# its 5,710 clock pins, on leaves up to 79 um wide, where a stronger
# driver gained at most 8 ps. Those leaves are split here instead.
source $::env(LLR_FLOW_TCL)/eco_common.tcl
set slew_nets {}
if { [env_var_exists_and_non_empty LLR_CLOCK_SLEW_LIMIT] && $::env(LLR_ECO_SPLIT) } {
  set slew_nets_file $::env(OBJECTS_DIR)/5_2_eco_clock_nets.txt
  clock_slew before $base_odb $base_spef $slew_nets_file
  set handle [open $slew_nets_file]
  while { [gets $handle line] >= 0 } {
    lappend slew_nets [lindex $line 0]
  }
  close $handle
}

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
# Register clock pins that the tree left on a branch net (clock_hang.tcl)
source $::env(LLR_FLOW_TCL)/clock_hang.tcl
set branch_sinks [llength [hang_branch_sinks [ord::get_db_block]]]
utl::report "ECO: $branch_sinks register clock pins on branch nets of the tree"

set missed [expr { [report_figures before] + [llength $slew_nets] + $branch_sinks }]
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

# Pins that the routed base reached without a preferred access point are
# not held against the ECO's placement
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [signal_net [$iterm getNet]] && [llength [$iterm getPrefAccessPoints]] == 0 } {
      set no_access_before([$inst getName]/[[$iterm getMTerm] getName]) 1
    }
  }
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ----------------------------------------------------------------------
# Driver sizes on the extracted parasitics
# ----------------------------------------------------------------------
# Each cell that drives a path within LLR_ECO_SETUP_GUARD ps of failing
# setup tries its threshold-voltage twins, and the one with the best total
# negative slack, then the best slack at that endpoint, stays. The trial
# runs ahead of the incremental global routing and the repair commands,
# while every net holds its extracted values: run after repair_design it
# timed the estimate, and after a resize there openroad stopped with
# signal 11 on the partition's release run 2. Twins keep the cell's
# footprint. On that base the trial itself stopped openroad with signal
# 11 before its first resize, on jobs whose endpoints were clock-gate
# enables, so it runs only where LLR_ECO_SIZE_TRIAL is 1.
proc endpoint_slack { pin } {
  get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack
}

# A path object is invalid once a cell changes, so the endpoint and the
# drivers of each path are listed first.
set jobs  {}
set paths {}
if { $::env(LLR_ECO_SIZE_TRIAL) } {
  set paths [find_timing_paths -path_delay max -slack_max $::env(LLR_ECO_SETUP_GUARD) \
    -group_path_count 10 -endpoint_path_count 1]
}
foreach path $paths {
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
      if { [get_property $cell dont_use] || [get_name $cell] eq $original
           || [get_property $cell area] != [get_property $lib_cell area] } {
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


# No parasitics source is set, so that the nets which the repair keeps
# hold their extracted values, where an estimate would replace them. New
# nets carry their pin loads only until the extraction after routing, and
# the repair commands warn about that (EST-0027). Slew and capacitance are
# therefore repaired to LLR_ECO_LIMIT_MARGIN percent under their limits.
foreach {layer reserve} $::env(LLR_GRT_RESERVE) {
  set_global_routing_layer_adjustment $layer $reserve
}
log_cmd global_route -start_incremental

# Registers on branch nets go to the nearest leaf below, ahead of the
# leaf splits and the repair, which then see their arrivals
if { [hang_move_branch_sinks $block] != $branch_sinks || [llength [hang_branch_sinks $block]] != 0 } {
  utl::error FLW 965 "ECO: register clock pins are left on branch nets of the tree"
}

# Long leaves split by place ahead of the repair, each group driven by a
# copy of the leaf's buffer, so that the tree keeps its stages and the
# repair sees the new arrivals. A net that reaches a macro, or whose
# driver is no buffer, is reported only.
source $::env(LLR_FLOW_TCL)/clock_split.tcl
foreach name $slew_nets {
  set split_span [expr { int($::env(LLR_SPLIT_SPAN) * [$block getDbUnitsPerMicron]) }]
  set net    [$block findNet $name]
  set macros 0
  foreach iterm [$net getITerms] {
    incr macros [[[$iterm getInst] getMaster] isBlock]
  }
  set copies {}
  if { $macros == 0 } {
    set copies [clone_clock_driver $net $split_span clock_slew_copy]
  }
  if { [llength $copies] == 0 } {
    utl::warn FLW 970 "ECO: clock net $name is left as it is"
    continue
  }
  utl::report "ECO: clock net $name split into [expr { [llength $copies] + 1 }] places"
}

# ----------------------------------------------------------------------
# Hold on the extracted parasitics
# ----------------------------------------------------------------------
# repair_design puts the global-route estimate in place of every net's
# extracted values: on the partition's routed base the worst setup path
# read +9.7 ps after it and -20.9 ps when the extraction was read again.
# The hold misses of the extraction are therefore mended first, by a
# buffer ahead of each failing endpoint, and one more in each round that
# leaves the endpoint failing, for up to LLR_ECO_HOLD_ROUNDS rounds. After
# repair_design, repair_timing left 4 of the slice's 5 failing FF hold
# endpoints of release run 1. A BUFx2 adds 12 to 15 ps at FF, and a first
# ECO round that splits clock leaves left scan endpoints up to 50.5 ps
# short after routing (release run 2's slice base with the ECO of commit
# bf5b95f). On that layout the second round needed six rounds, the last
# for one endpoint, and ended at +8.3 ps at FF; eight leave two spare.
proc hold_misses { margin } {
  set pins [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -scenes $corner -path_delay min -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { [get_property $pin is_port] } {
        continue
      }
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

# A register's flattened name holds brackets that get_pins reads as a
# pattern, so those are escaped, while a partition's bus pin
# (u_port_3/sw_data[82]) is found only as written
proc pin_name { name } {
  if { [llength [get_pins -quiet $name]] == 1 } {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

# The slice's core stream nets, which its tree step marked dont_touch,
# are open to this fix only (stream_nets.tcl)
source $::env(LLR_FLOW_TCL)/stream_nets.tcl
proc mark_stream { value } {
  set nets [stream_nets [ord::get_db_block]]
  foreach net $nets {
    $net setDoNotTouch $value
  }
  return [llength $nets]
}
set stream_count [mark_stream 0]
if { $stream_count > 0 } {
  utl::report "ECO: $stream_count core stream nets open to the hold fix"
}

set hold_target $::env(LLR_ECO_HOLD_TARGET)
for { set round 1 } { $round <= $::env(LLR_ECO_HOLD_ROUNDS) } { incr round } {
  set misses [hold_misses $hold_target]
  if { [llength $misses] == 0 } {
    break
  }
  set setup_start [worst_slack -max]
  set buffered 0
  foreach name $misses {
    set name  [pin_name $name]
    set pin   [get_pins $name]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    if { $setup ne "" && $setup < $::env(LLR_ECO_HOLD_SETUP_ROOM) } {
      utl::warn FLW 973 [format "ECO: %s misses hold with %.1f ps of setup slack, left as it is" $name $setup]
      continue
    }
    set stem eco_hold_[incr ::hold_buffers]
    insert_buffer -buffer_cell $::env(LLR_ECO_HOLD_BUFFER) -load_pins [list $name] \
      -buffer_name $stem -net_name ${stem}_net
    incr buffered
  }
  utl::report [format "ECO: hold round %d, %d of %d endpoints buffered, setup worst %.1f to %.1f ps" \
    $round $buffered [llength $misses] $setup_start [worst_slack -max]]
  if { $buffered == 0 } {
    break
  }
}
report_figures hold
mark_stream 1

# ----------------------------------------------------------------------
# Slew on the extracted parasitics
# ----------------------------------------------------------------------
# For the same reason repair_design judges slew on the estimate: in the
# slice's release run 2 the extraction read 21 slew misses at the slow
# corner, the estimate 6, and one stayed to sign-off (an INVx1 driving
# 20 fF to a partition's pin, 330.9 ps against 320 ps at SS). The driver
# of each pin that misses its slew limit on the extraction therefore takes
# the same function and threshold voltage at the least drive of at least
# twice its own, ahead of repair_design. Clock nets, sequential cells,
# macros and ports are left to the steps that own them, and reported.
proc stronger_cell { master } {
  if { ![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> stem drive f vt] } {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells -quiet ${stem}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { ![regexp "^${stem}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $name -> candidate]
         || $candidate < 2 * $drive || [get_property $cell dont_use] } {
      continue
    }
    if { $best eq "" || $candidate < $best_drive } {
      set best $name
      set best_drive $candidate
    }
  }
  return $best
}

# Pins within LLR_ECO_LIMIT_MARGIN percent of their limit count as misses,
# as in repair_design. The report lists the worst pins first, met or not.
proc slew_misses { margin } {
  set count 2000
  set pins [dict create]
  foreach corner $::env(CORNERS) {
    set listed 0
    set near   0
    foreach line [split [check_report -scenes $corner -max_slew -max_count $count] "\n"] {
      if { ![regexp {^(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name limit slack] } {
        continue
      }
      incr listed
      if { $slack < $limit * $margin / 100.0 } {
        dict set pins $name 1
        incr near
      }
    }
    if { $listed == 0 } {
      error "ECO: no pin read from the slew report at $corner"
    }
    if { $near == $count } {
      utl::warn FLW 977 "ECO: $count pins near the slew limit at $corner, only those are mended"
    }
  }
  return [dict keys $pins]
}

# The net and driving pin of a slew miss, or nothing where the ECO leaves
# it to the steps that own it
proc slew_net { name } {
  set pin [get_pins -quiet [pin_name $name]]
  if { [llength $pin] != 1 } {
    utl::warn FLW 974 "ECO: slew miss on $name, which is no cell pin, left as it is"
    return {}
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || ![signal_net $net] || [$net getSigType] eq "CLOCK" } {
    utl::warn FLW 975 "ECO: slew miss on $name, on a net without a cell driver or a clock net, left as it is"
    return {}
  }
  return [list $net $driver]
}

set resized {}
foreach name [slew_misses $::env(LLR_ECO_LIMIT_MARGIN)] {
  set found [slew_net $name]
  if { $found eq {} } {
    continue
  }
  lassign $found net driver
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if { [dict exists $resized [$inst getName]] } {
    continue
  }
  set target [expr { [$master isCore] && ![$master isSequential] ? [stronger_cell [$master getName]] : "" }]
  if { $target eq "" } {
    utl::warn FLW 976 "ECO: slew miss on $name, driven by [$inst getName] ([$master getName]), left to the split"
    continue
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $target
  dict set resized [$inst getName] 1
  utl::report "ECO: slew miss on $name, driver [$inst getName] [$master getName] to $target"
}
report_figures resize

# A net that still misses is one whose wire, not its driver, sets the
# slew: on the slice's base of release run 3 a BUFx10 drove 108 loads at
# 362.4 ps at FF, and as a BUFx24 still 56 of its pins missed at FF. Its
# loads are then split by place into groups of at most LLR_SPLIT_SPAN um
# (width plus height), each behind a buffer of its own at the group's
# centre (LLR_ECO_SLEW_BUFFER) driven from the net, as the tree step does
# for long clock leaves (split_groups, clock_split.tcl). Those 108 loads
# lay within one group, far from their driver, so the net's long wire then
# drives one buffer's input. A dont_touch net (the slice's core stream) is
# reported only.
proc split_signal_net { net master span prefix } {
  set block [ord::get_db_block]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" } {
      set pin([$mterm getIoType]) [$mterm getName]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set buffers {}
  set index   0
  foreach group [split_groups $loads $span] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    while { [$block findInst ${prefix}_$index] ne "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    set part [odb::dbNet_create $block ${prefix}_${index}_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $part
    }
    [$buffer findITerm $pin(INPUT)] connect $net
    [$buffer findITerm $pin(OUTPUT)] connect $part
    lappend buffers $buffer
  }
  return $buffers
}

set slew_master [[ord::get_db] findMaster $::env(LLR_ECO_SLEW_BUFFER)]
set slew_span   [expr { int($::env(LLR_SPLIT_SPAN) * [$block getDbUnitsPerMicron]) }]
# The nets are listed before any is split, since a split moves the
# missing pins to new nets
set split {}
foreach name [slew_misses $::env(LLR_ECO_LIMIT_MARGIN)] {
  set found [slew_net $name]
  if { $found ne {} && ![dict exists $split [[lindex $found 0] getName]] } {
    dict set split [[lindex $found 0] getName] $name
  }
}
dict for {net_name name} $split {
  set net   [$block findNet $net_name]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if { [$net isDoNotTouch] || $loads < 2 } {
    utl::warn FLW 978 "ECO: slew miss on $name, on net [$net getName] with $loads loads, left as it is"
    continue
  }
  set buffers [split_signal_net $net $slew_master $slew_span eco_slew_split]
  utl::report "ECO: slew miss on $name, net [$net getName] with $loads loads split into [llength $buffers] groups"
}
report_figures slew

log_cmd repair_design -verbose \
  -slew_margin $::env(LLR_ECO_LIMIT_MARGIN) -cap_margin $::env(LLR_ECO_LIMIT_MARGIN)
repair_timing_helper -setup

repair_timing_helper -hold
mark_stream 0

# ----------------------------------------------------------------------
# Legalization with pin access
# ----------------------------------------------------------------------
# Only new and resized cells may move, each with LLR_ECO_PAD_SITES free
# sites on either side, and pin access is computed on the legalized
# layout: a moved cell where its own pin or a neighbour's has no
# preferred access point is legalized again with one site more. The
# router's DRT-1231 stop of release runs 3 to 5 came from a routed wire
# end, not from these cells (wire_ends.tcl).
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName] } {
    lappend movable $inst
    set padding($name) $::env(LLR_ECO_PAD_SITES)
  }
}

# Pin access is computed in a session of its own on a copy of the
# layout, since the router keeps the design that it read for the later
# routing, which must see the wires destroyed below.
set access_odb    $::env(OBJECTS_DIR)/5_2_eco_access.odb
set access_insts  $::env(OBJECTS_DIR)/5_2_eco_access_insts.txt
set access_pins   $::env(OBJECTS_DIR)/5_2_eco_access_pins.txt
set access_script $::env(OBJECTS_DIR)/5_2_eco_access.tcl
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set handle [open $access_script w]
puts $handle [list read_db $access_odb]
puts $handle [list pin_access {*}$access_args]
puts $handle [list set insts_file $access_insts]
puts $handle [list set pins_file $access_pins]
puts $handle {
set block [ord::get_db_block]
set input [open $insts_file]
set output [open $pins_file w]
while { [gets $input name] >= 0 } {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
         && [llength [$iterm getPrefAccessPoints]] == 0 } {
      puts $output [list $name/[[$iterm getMTerm] getName]]
    }
  }
}
close $input
close $output
}
close $handle

# Cells within 'reach' database units of each side of a cell, in its row
proc row_neighbours { inst reach } {
  set box   [$inst getBBox]
  set found {}
  set bin   [expr { [$box xMin] / $::bin_width }]
  foreach key [list [$box yMin],[expr { $bin - 2 }] [$box yMin],[expr { $bin - 1 }] [$box yMin],$bin \
                    [$box yMin],[expr { $bin + 1 }] [$box yMin],[expr { $bin + 2 }]] {
    if { ![info exists ::row_bins($key)] } {
      continue
    }
    foreach other $::row_bins($key) {
      if { [[$other getMaster] isBlock] } {
        continue
      }
      set other_box [$other getBBox]
      if { [$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach } {
        lappend found $other
      }
    }
  }
  return $found
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::bin_width [expr { 40 * $site_width }]
for { set round 1 } { 1 } { incr round } {
  foreach inst $movable {
    dpl::set_padding_inst $inst $padding([$inst getName]) $padding([$inst getName])
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![info exists padding([$inst getName])] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Each moved cell and its neighbours
  array unset ::row_bins
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend ::row_bins([$box yMin],[expr { [$box xMin] / $::bin_width }]) $inst
  }
  set window [dict create]
  foreach inst $movable {
    set reach [expr { ($padding([$inst getName]) + 2) * $site_width }]
    foreach other [concat [list $inst] [row_neighbours $inst $reach]] {
      dict lappend window [$inst getName] [$other getName]
    }
  }
  set handle [open $access_insts w]
  puts $handle [join [lsort -unique [concat {*}[dict values $window]]] "\n"]
  close $handle
  write_db $access_odb
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $access_script \
    >@ stdout 2>@ stderr
  array unset no_access
  set handle [open $access_pins]
  while { [gets $handle line] >= 0 } {
    set pin [lindex $line 0]
    if { ![info exists no_access_before($pin)] } {
      lappend no_access([string range $pin 0 [expr { [string last / $pin] - 1 }]]) $pin
    }
  }
  close $handle

  set blocked {}
  dict for {name others} $window {
    foreach other $others {
      if { [info exists no_access($other)] } {
        dict lappend blocked $name {*}$no_access($other)
      }
    }
  }
  utl::report "ECO: legalization $round, [dict size $blocked] moved cells with a pin without access"
  if { [dict size $blocked] == 0 } {
    break
  }
  dict for {name pins} $blocked {
    utl::report "ECO: $name, no access point at [lsort -unique $pins]"
    incr padding($name)
  }
  if { $round == 3 } {
    utl::error FLW 971 "ECO: pins without access after $round legalizations"
  }
}
file delete $access_odb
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

# Nets with a non-default rule (the tree's upper levels) are routed again
# as well. Read back from the database, their wires did not pass the
# router's own checks: 351 of the 398 markers that run llr_slice_route_4's
# ECO left named such a net and only 43 lay within 1 um of a new cell,
# while the routed base had none.
foreach net [$block getNets] {
  if { [signal_net $net] && [$net getNonDefaultRule] ne "NULL" } {
    dict set touched [$net getName] 1
  }
}

# Nets whose routed wire ends on one of their own pins at a gcell line
# are routed again too, since the router stops with DRT-1231 on such an
# end (wire_ends.tcl). In release runs 3 to 5 it stopped so in its first
# pass at g_store[5].u_capture.capture_1[43]/SE, whose scan-enable wire
# the ECO had left as it was.
source $::env(LLR_FLOW_TCL)/wire_ends.tcl
set micron   [expr { 1.0 / [$block getDbUnitsPerMicron] }]
set cut_nets {}
foreach end [gcell_line_pin_ends $block] {
  lassign $end name pin layer x y
  if { ![dict exists $touched $name] } {
    dict set cut_nets $name 1
  }
  utl::report [format "ECO: wire of %s ends on %s at a gcell line (%s, %.3f %.3f um)" \
    $name $pin $layer [expr { $x * $micron }] [expr { $y * $micron }]]
}
foreach name [dict keys $cut_nets] {
  dict set touched $name 1
}
utl::report "ECO: [dict size $cut_nets] nets with a wire end on a pin at a gcell line"

foreach name [dict keys $touched] {
  destroy_wire [$block findNet $name]
}
utl::report "ECO: $added cells added, $resized resized, [dict size $touched] nets to reroute"

log_cmd global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed routing, antennas and the timing after the ECO
# ----------------------------------------------------------------------
source $::env(LLR_FLOW_TCL)/eco_route.tcl

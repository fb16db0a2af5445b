# ----------------------------------------------------------------------
# clock_balance.tcl    Pad the slice's clock leaves to the partitions
# ----------------------------------------------------------------------
# A column's partition flops see the clock at the drop buffer, which sits
# at the partition's pin, plus the partition's own tree as its run
# measured, so that sum is the target of the column's own registers. The
# bank clock pins lead it by LLR_BANK_LEAD ps, and the north registers
# take the mean of the columns. A store branch is first padded as a whole,
# until its latest leaf is within one pad of the target, and every leaf
# then takes its own pads, because the tree builder puts the gated
# registers on a tree of their own and one branch holds leaves far apart
# in time. A late leaf is left as it is.

set ::clock_tree_built 1
source $::env(LLR_FLOW_SDC)
source $::env(LLR_PORT_LATENCY_FILE)
estimate_parasitics -placement

# Hooks are sourced inside a procedure, so shared names are global
set block             [ord::get_db_block]
set ::llr_corner      slow
set ::llr_pad_master  [[ord::get_db] findMaster $::env(LLR_BRANCH_BUFFER)]
set bank_lead         [expr { $::env(LLR_BANK_LEAD) * 1e-12 }]
set port_latency      [expr { $::llr_port_latency(core_clk,$::llr_corner) * 1e-12 }]

# ----------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------
# Mean of the rise and fall arrival of the core clock at a pin (s)
proc core_arrival { iterm } {
  sta::worst_slack_cmd max
  set pin    [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set times  [::clock_arrival::at_vertex $vertex rise]
  if { ![dict exists $times core_clk $::llr_corner] } {
    utl::error FLW 960 "no core clock arrival at [[$iterm getInst] getName]"
  }
  return [dict get $times core_clk $::llr_corner]
}

proc signal_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction } {
      return $iterm
    }
  }
  utl::error FLW 962 "[$inst getName] has no $direction pin"
}

# Leaves below a net, through buffers and clock gates. A leaf is keyed by
# the instance that drives it and remembers the clock input that its
# pads go ahead of (CLK for a clock gate).
proc collect_leaves { net input branch } {
  set sinks {}
  set below 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { [string match BUF* $name] || [string match ICG* $name] } {
      set output [signal_pin $inst OUTPUT]
      if { [$output getNet] ne "NULL" } {
        collect_leaves [$output getNet] $iterm $branch
        incr below
      }
    } else {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] == 0 } {
    return
  }
  set driver_name [[$input getInst] getName]
  set ::llr_sinks($driver_name)  $sinks
  set ::llr_input($driver_name)  [[$input getMTerm] getName]
  set ::llr_target($driver_name) $::llr_branch_target($branch)
  set ::llr_branch($driver_name) $branch
  set ::llr_pads($driver_name)   {}
  set ::llr_shared($driver_name) [expr { $below > 0 }]
}

proc mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [core_arrival $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}

# ----------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------
# Pads are buffers in series ahead of a leaf's driver, on clock nets (as
# in clock_tree.tcl). All leaves are
# padded together in a few rounds, since each round re-estimates the
# whole slice: one pad each to measure a pad's delay, then the count that
# the remaining gap asks for, then single pads added or taken out.
proc pad_ahead { inst input_name name } {
  set block [ord::get_db_block]
  set input [$inst findITerm $input_name]
  while { [$block findInst $name] ne "NULL" } {
    append name _next
  }
  set pad [odb::dbInst_create $block $::llr_pad_master $name]
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set from [$input getNet]
  $input disconnect
  [signal_pin $pad INPUT] connect $from
  [signal_pin $pad OUTPUT] connect $net
  $input connect $net
  return $pad
}

proc remove_pad_ahead { inst input_name pad } {
  set input [$inst findITerm $input_name]
  set from  [[signal_pin $pad INPUT] getNet]
  set net   [$input getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $from
}

proc add_pad { driver_name } {
  set driver [[ord::get_db_block] findInst $driver_name]
  set count  [llength $::llr_pads($driver_name)]
  lappend ::llr_pads($driver_name) [pad_ahead $driver $::llr_input($driver_name) ${driver_name}_pad_$count]
}

proc remove_pad { driver_name } {
  set driver [[ord::get_db_block] findInst $driver_name]
  remove_pad_ahead $driver $::llr_input($driver_name) [lindex $::llr_pads($driver_name) end]
  set ::llr_pads($driver_name) [lrange $::llr_pads($driver_name) 0 end-1]
}

# The tree builder leaves a few registers on nets that also feed the
# next level, where pads would delay the leaves below as well. Such
# registers are moved behind a buffer of their own, which then takes
# the pads, so the leaf is keyed by that buffer from here on.
proc split_leaf { driver_name } {
  set block  [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set name   ${driver_name}_split
  set buffer [odb::dbInst_create $block $::llr_pad_master $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [signal_pin $buffer INPUT] connect [[signal_pin $driver OUTPUT] getNet]
  [signal_pin $buffer OUTPUT] connect $net
  foreach iterm $::llr_sinks($driver_name) {
    $iterm disconnect
    $iterm connect $net
  }
  foreach key {sinks target branch pads} {
    set ::llr_${key}($name) [set ::llr_${key}($driver_name)]
    unset ::llr_${key}($driver_name)
  }
  set ::llr_input($name) [[[signal_pin $buffer INPUT] getMTerm] getName]
  unset ::llr_input($driver_name) ::llr_shared($driver_name)
  return $name
}

proc measure_leaves { } {
  estimate_parasitics -placement
  foreach driver_name [array names ::llr_target] {
    set ::llr_arrival($driver_name) [mean_arrival $::llr_sinks($driver_name)]
  }
}

# ----------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------
# The tree builder's lowest branches can take registers from two bank
# channels, with a bank between them, or hang the registers of one
# channel on a buffer 77 um away: the APB registers' leaves reached 262 ps
# of clock slew at SS (placement estimate). A clock net whose slowest
# register clock pin is over LLR_SPLIT_SLEW ps is split by place into
# groups that span at most LLR_SPLIT_SPAN um (width plus height), one
# buffer a group. The padding below then sees those buffers as leaves.
# The estimate here takes clock wires at the M5 figures, while the leaves
# route on M2 and M3, so the ECO judges the slew again on the routed
# tree.
source $::env(LLR_FLOW_TCL)/clock_split.tcl

set split_master [[ord::get_db] findMaster $::env(LLR_SPLIT_BUFFER)]
set split_span   [expr { int($::env(LLR_SPLIT_SPAN) * [$block getDbUnitsPerMicron]) }]
set split_nets   {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set name [sta::get_full_name $pin]
  set slew [get_property [get_pins $name] slew_max]
  if { $slew eq "" || $slew <= $::env(LLR_SPLIT_SLEW) } {
    continue
  }
  set net [sta::sta_to_db_net [$pin net]]
  if { [lsearch -exact $split_nets $net] < 0 } {
    lappend split_nets $net
    set split_slew($net) $slew
  } else {
    set split_slew($net) [expr { max($split_slew($net), $slew) }]
  }
}
set split_count 0
foreach net $split_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  set buffers [split_clock_net $net $split_master $split_span clock_part]
  incr split_count [llength $buffers]
  utl::info FLW 963 [format "%s: %d loads in %d places, %.1f ps of clock slew, one buffer a place" \
    [$net getName] $loads [llength $buffers] $split_slew($net)]
}
if { $split_count > 0 } {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Targets: each column's partition flops, the north registers at the mean
# ----------------------------------------------------------------------
set targets {}
foreach inst [$block getInsts] {
  if { ![regexp {^core_clock_port_([0-9]+)$} [$inst getName] -> column] } {
    continue
  }
  set target [expr { [core_arrival [signal_pin $inst OUTPUT]] + $port_latency }]
  lappend targets $target
  set ::llr_branch_target(core_clock_store_$column) $target
  set ::llr_branch_target(core_clock_bank_$column)  [expr { $target - $bank_lead }]
}
set ::llr_branch_target(core_clock_north) \
  [expr { ([tcl::mathfunc::max {*}$targets] + [tcl::mathfunc::min {*}$targets]) / 2 }]

foreach branch [array names ::llr_branch_target] {
  set driver [$block findInst $branch]
  collect_leaves [[signal_pin $driver OUTPUT] getNet] [signal_pin $driver INPUT] $branch
}

# ----------------------------------------------------------------------
# Branch pads
# ----------------------------------------------------------------------
# A store branch reaches all its leaves through a clock gate and at most
# three levels, from one strong driver, so they all come early. Pads
# ahead of that driver first take its latest leaf to within one pad of
# the target, and each leaf then takes only its own gap to that leaf.
proc latest_leaf { branch } {
  set latest ""
  foreach driver_name [array names ::llr_target] {
    if { $::llr_branch($driver_name) eq $branch && ($latest eq "" || $::llr_arrival($driver_name) > $latest) } {
      set latest $::llr_arrival($driver_name)
    }
  }
  return $latest
}

proc add_branch_pad { branch } {
  set driver [[ord::get_db_block] findInst $branch]
  set count  [llength $::llr_branch_pads($branch)]
  set input  [[[signal_pin $driver INPUT] getMTerm] getName]
  lappend ::llr_branch_pads($branch) [pad_ahead $driver $input ${branch}_pad_$count]
}

proc remove_branch_pad { branch } {
  set driver [[ord::get_db_block] findInst $branch]
  set input  [[[signal_pin $driver INPUT] getMTerm] getName]
  remove_pad_ahead $driver $input [lindex $::llr_branch_pads($branch) end]
  set ::llr_branch_pads($branch) [lrange $::llr_branch_pads($branch) 0 end-1]
}

set store_branches [lsort [array names ::llr_branch_target core_clock_store_*]]
measure_leaves
foreach branch $store_branches {
  set ::llr_branch_pads($branch) {}
  set latest_before($branch) [latest_leaf $branch]
  if { $latest_before($branch) < $::llr_branch_target($branch) } {
    add_branch_pad $branch
  }
}
measure_leaves

foreach branch $store_branches {
  if { [llength $::llr_branch_pads($branch)] == 0 } {
    continue
  }
  set latest      [latest_leaf $branch]
  set branch_step [expr { max(5e-12, $latest - $latest_before($branch)) }]
  set count       [expr { int(floor(($::llr_branch_target($branch) - $latest) / $branch_step)) }]
  for { set index 0 } { $index < min($count, $::env(LLR_PAD_LIMIT)) } { incr index } {
    add_branch_pad $branch
  }
}

for { set round 0 } { $round < 3 } { incr round } {
  measure_leaves
  set changed 0
  foreach branch $store_branches {
    if { [latest_leaf $branch] > $::llr_branch_target($branch) && [llength $::llr_branch_pads($branch)] > 0 } {
      remove_branch_pad $branch
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
}

foreach branch $store_branches {
  utl::info FLW 964 [format "%s: %d pads ahead of the branch, latest leaf at %.1f ps (%.1f ps unpadded) against %.1f ps" \
    $branch [llength $::llr_branch_pads($branch)] [expr { [latest_leaf $branch] * 1e12 }] \
    [expr { $latest_before($branch) * 1e12 }] [expr { $::llr_branch_target($branch) * 1e12 }]]
}

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------
# Lockup latches sit on the leaves of their flops and are padded with them
measure_leaves

# Early shared leaves are split and measured before the first pad. A
# split unloads the net above, which speeds up the leaves beside it, and
# a pad's step taken across both fell short of a pad's delay, so that the
# snapshot leaves of three columns took up to 7 pads and came 48 to 93 ps
# late (run llr_slice_cts_5).
set moved 0
foreach driver_name [array names ::llr_target] {
  if { $::llr_target($driver_name) > $::llr_arrival($driver_name) && $::llr_shared($driver_name) } {
    split_leaf $driver_name
    incr moved
  }
}
if { $moved > 0 } {
  measure_leaves
}

foreach driver_name [array names ::llr_target] {
  set before($driver_name) $::llr_arrival($driver_name)
  set step($driver_name)   5e-12
  if { $::llr_target($driver_name) > $::llr_arrival($driver_name) } {
    add_pad $driver_name
    set padded($driver_name) 1
  }
}
measure_leaves

foreach driver_name [array names ::llr_target] {
  if { ![info exists padded($driver_name)] } {
    continue
  }
  set step($driver_name) [expr { max(5e-12, $::llr_arrival($driver_name) - $before($driver_name)) }]
  set gap  [expr { $::llr_target($driver_name) - $::llr_arrival($driver_name) }]
  set more [expr { min($::env(LLR_PAD_LIMIT) - 1, max(0, int(round($gap / $step($driver_name))))) }]
  for { set index 0 } { $index < $more } { incr index } {
    add_pad $driver_name
  }
}

for { set round 0 } { $round < 3 } { incr round } {
  measure_leaves
  set changed 0
  foreach driver_name [array names ::llr_target] {
    set gap [expr { $::llr_target($driver_name) - $::llr_arrival($driver_name) }]
    if { $gap > $step($driver_name) / 2 && [llength $::llr_pads($driver_name)] < $::env(LLR_PAD_LIMIT) } {
      add_pad $driver_name
      incr changed
    } elseif { $gap < -$step($driver_name) / 2 && [llength $::llr_pads($driver_name)] > 0 } {
      remove_pad $driver_name
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
}
measure_leaves

# ----------------------------------------------------------------------
# Summary by branch
# ----------------------------------------------------------------------
foreach driver_name [array names ::llr_target] {
  set branch $::llr_branch($driver_name)
  lappend leaves($branch) $driver_name
}
foreach branch [lsort [array names leaves]] {
  set count  0
  set early  ""
  set late   ""
  foreach driver_name $leaves($branch) {
    incr count [llength $::llr_pads($driver_name)]
    if { [string match *_split $driver_name] } {
      incr count
    }
    set arrival $::llr_arrival($driver_name)
    if { $early eq "" || $arrival < $::llr_arrival($early) } {
      set early $driver_name
    }
    if { $late eq "" || $arrival > $::llr_arrival($late) } {
      set late $driver_name
    }
  }
  utl::info FLW 961 [format "%s: %d leaves, %d pads, leaves at %.1f to %.1f ps against %.1f ps, latest %s" \
    $branch [llength $leaves($branch)] $count [expr { $::llr_arrival($early) * 1e12 }] \
    [expr { $::llr_arrival($late) * 1e12 }] [expr { $::llr_branch_target($branch) * 1e12 }] $late]
}

# Scan outputs and the test mode net, which the flow's repair passes by
source $::env(LLR_FLOW_TCL)/port_repair.tcl

detailed_placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# The steps of cts_post.tcl: chains by leaf, the port budgets on the
# built tree, repair. The placement estimate gives every signal wire the
# platform's mean figures, but the nets from the sw_* port buffers to the
# partitions' pins cross the bank row on M5 to M7, and at FF they were
# 15% faster at global routing (run llr_slice_route_4). Repaired on the
# estimate, the tree step left about 1,100 of them under the hold margin
# and global routing's repair added 1,276 hold buffers. The repair here
# therefore sees early data net delays at LLR_TREE_HOLD_NET_DERATE in
# place of the SDC's 0.95, and the SDC's value is set again afterwards,
# so that later stages time as the SDC says.
source $::env(LLR_FLOW_TCL)/scan_reorder.tcl

# The core stream's hold is the partitions' (stream_nets.tcl): its nets
# are kept from this repair and from global routing's, and the ECO opens
# them to its hold fix on the extracted parasitics.
source $::env(LLR_FLOW_TCL)/stream_nets.tcl
set stream_count 0
foreach net [stream_nets [ord::get_db_block]] {
  $net setDoNotTouch 1
  incr stream_count
}
utl::report "Core stream: $stream_count nets kept from the repair"

set ::clock_tree_built 1
source $::env(LLR_FLOW_SDC)
estimate_parasitics -placement

set_timing_derate -early -data -net_delay $::env(LLR_TREE_HOLD_NET_DERATE)
repair_timing_helper
set_timing_derate -early -data -net_delay 0.95

detailed_placement
check_placement -verbose

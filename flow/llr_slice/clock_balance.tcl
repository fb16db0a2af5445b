# ----------------------------------------------------------------------
# clock_balance.tcl    Pad the slice's clock branches to the partitions
# ----------------------------------------------------------------------
# Each column's partition flops see the clock at the drop buffer, which
# sits at the partition's pin, plus the partition's own tree, which its
# run measured. The column's capture
# registers are padded with buffers ahead of their branch until their
# mean arrival matches, and the bank clock pins until they lead by
# LLR_BANK_LEAD ps. The north registers are padded to the mean of the
# columns. All is measured at the slow corner after the tree.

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

# Sinks below a net, through buffers and clock gates
proc branch_sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name   [$master getName]
    if { [string match BUF* $name] || [string match ICG* $name] } {
      set output [signal_pin [$iterm getInst] OUTPUT]
      if { [$output getNet] ne "NULL" } {
        lappend found {*}[branch_sinks [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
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
# Pads are buffers in series ahead of a branch's driver. All branches are
# padded together in a few rounds, since each round re-estimates the
# whole slice: one pad each to measure a pad's delay, then the count that
# the remaining gap asks for, then single pads added or taken out.
proc add_pad { driver_name } {
  set block  [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set input  [signal_pin $driver INPUT]
  set count  [llength $::llr_pads($driver_name)]
  set name   ${driver_name}_pad_$count
  while { [$block findInst $name] ne "NULL" } {
    append name _next
  }
  set pad [odb::dbInst_create $block $::llr_pad_master $name]
  $pad setLocation {*}[$driver getLocation]
  $pad setPlacementStatus PLACED
  set net  [odb::dbNet_create $block ${name}_net]
  set from [$input getNet]
  $input disconnect
  [signal_pin $pad INPUT] connect $from
  [signal_pin $pad OUTPUT] connect $net
  $input connect $net
  lappend ::llr_pads($driver_name) $pad
}

proc remove_pad { driver_name } {
  set block  [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set input  [signal_pin $driver INPUT]
  set pad    [lindex $::llr_pads($driver_name) end]
  set from   [[signal_pin $pad INPUT] getNet]
  set net    [$input getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $from
  set ::llr_pads($driver_name) [lrange $::llr_pads($driver_name) 0 end-1]
}

proc measure_branches { } {
  estimate_parasitics -placement
  foreach driver_name [array names ::llr_targets] {
    set ::llr_arrival($driver_name) [mean_arrival $::llr_sinks($driver_name)]
  }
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
  set ::llr_targets(core_clock_store_$column) $target
  set ::llr_targets(core_clock_bank_$column)  [expr { $target - $bank_lead }]
}
set ::llr_targets(core_clock_north) [expr { ([tcl::mathfunc::max {*}$targets] + [tcl::mathfunc::min {*}$targets]) / 2 }]

foreach driver_name [array names ::llr_targets] {
  set driver [$block findInst $driver_name]
  set ::llr_sinks($driver_name) [branch_sinks [[signal_pin $driver OUTPUT] getNet]]
  set ::llr_pads($driver_name) {}
}

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------
measure_branches
foreach driver_name [array names ::llr_targets] {
  set before($driver_name) $::llr_arrival($driver_name)
  if { $::llr_targets($driver_name) > $::llr_arrival($driver_name) } {
    add_pad $driver_name
  }
}
measure_branches

foreach driver_name [array names ::llr_targets] {
  set step($driver_name) [expr { max(5e-12, $::llr_arrival($driver_name) - $before($driver_name)) }]
  set gap [expr { $::llr_targets($driver_name) - $::llr_arrival($driver_name) }]
  set more [expr { min($::env(LLR_PAD_LIMIT), max(0, int(round($gap / $step($driver_name))))) }]
  for { set index 0 } { $index < $more } { incr index } {
    add_pad $driver_name
  }
}

for { set round 0 } { $round < 3 } { incr round } {
  measure_branches
  set changed 0
  foreach driver_name [array names ::llr_targets] {
    set gap [expr { $::llr_targets($driver_name) - $::llr_arrival($driver_name) }]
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
measure_branches

foreach driver_name [lsort [array names ::llr_targets]] {
  utl::info FLW 961 [format "%s: %d pads, sinks at %.1f ps against %.1f ps" $driver_name \
    [llength $::llr_pads($driver_name)] [expr { $::llr_arrival($driver_name) * 1e12 }] \
    [expr { $::llr_targets($driver_name) * 1e12 }]]
}

# Scan outputs and the test mode net, which the flow's repair passes by
source $::env(LLR_FLOW_TCL)/port_repair.tcl

detailed_placement

# Port budgets on the balanced tree, then timing repair
source $::env(LLR_FLOW_TCL)/cts_post.tcl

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
# Insert buffers ahead of the branch's driver until the sinks' mean
# arrival is within half a buffer of the target
proc pad_branch { driver_name target } {
  set block  [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set input  [signal_pin $driver INPUT]
  set output [signal_pin $driver OUTPUT]
  set sinks  [branch_sinks [$output getNet]]
  set arrival [mean_arrival $sinks]
  set step    0.0
  set count   0
  while { $target - $arrival > $step / 2 && $count < $::env(LLR_PAD_LIMIT) } {
    set location [$driver getLocation]
    set pad  [odb::dbInst_create $block $::llr_pad_master ${driver_name}_pad_$count]
    $pad setLocation {*}$location
    $pad setPlacementStatus PLACED
    set net  [odb::dbNet_create $block ${driver_name}_pad_$count]
    set from [$input getNet]
    $input disconnect
    [signal_pin $pad INPUT] connect $from
    [signal_pin $pad OUTPUT] connect $net
    $input connect $net
    estimate_parasitics -placement
    set before  $arrival
    set arrival [mean_arrival $sinks]
    set step    [expr { $arrival - $before }]
    incr count
  }
  utl::info FLW 961 [format "%s: %d pads, sinks at %.1f ps against %.1f ps" $driver_name $count \
    [expr { $arrival * 1e12 }] [expr { $target * 1e12 }]]
  return $arrival
}

# ----------------------------------------------------------------------
# Columns, then the north registers
# ----------------------------------------------------------------------
set targets {}
foreach inst [$block getInsts] {
  if { ![regexp {^core_clock_port_([0-9]+)$} [$inst getName] -> column] } {
    continue
  }
  set target [expr { [core_arrival [signal_pin $inst OUTPUT]] + $port_latency }]
  lappend targets $target
  pad_branch core_clock_store_$column $target
  pad_branch core_clock_bank_$column [expr { $target - $bank_lead }]
}
set north_target [expr { [tcl::mathfunc::max {*}$targets] / 2 + [tcl::mathfunc::min {*}$targets] / 2 }]
pad_branch core_clock_north $north_target

detailed_placement

# Port budgets on the balanced tree, then timing repair
source $::env(LLR_FLOW_TCL)/cts_post.tcl

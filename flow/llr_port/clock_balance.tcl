# ----------------------------------------------------------------------
# clock_balance.tcl    Gated and free registers of a clock aligned
# ----------------------------------------------------------------------
# The tree builder balances the gate copies' clock pins against the free
# registers and sees nothing of the gate and leaf buffer below each copy,
# so the two sides of a clock can come out apart (9.9 ps on the receive
# clock). Buffers in series ahead of the earlier side's top buffer take
# up the gap.

set ::clock_tree_built 1
source $::env(LLR_FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
  }
}
set ::llr_pad_master [[ord::get_db] findMaster $::env(LLR_PAD_BUFFER)]

# ----------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------
# Mean slow-corner arrival (s) of the registers of a clock, split by
# whether a gate drives their clock pin
proc gated_and_free { clock } {
  set latencies [::clock_arrival::latencies]
  set sum(gated) 0.0
  set sum(free)  0.0
  set count(gated) 0
  set count(free)  0
  dict for {pin corners} [dict get $latencies $clock] {
    set side [expr { [behind_gate [sta::sta_to_db_net [$pin net]]] ? "gated" : "free" }]
    set sum($side) [expr { $sum($side) + [dict get $corners slow] }]
    incr count($side)
  }
  if { $count(gated) == 0 || $count(free) == 0 } {
    return {}
  }
  return [list [expr { $sum(gated) / $count(gated) }] [expr { $sum(free) / $count(free) }]]
}

# Whether a gate drives the net, directly or through buffers
proc behind_gate { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![string match BUF* $master] } {
      return 0
    }
    set net [[signal_pin [$driver getInst] INPUT] getNet]
  }
  return 0
}

proc signal_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction } {
      return $iterm
    }
  }
  utl::error FLW 982 "[$inst getName] has no $direction pin"
}

# Top buffer of one side: the buffer on the clock's root net whose tree
# holds registers of that side
proc side_top { root_net side } {
  foreach iterm [$root_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    if { [side_below [[signal_pin $inst OUTPUT] getNet]] eq $side } {
      return $inst
    }
  }
  return ""
}

proc side_below { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if { [string match ICG* $name] } {
      return gated
    }
    if { [string match BUF* $name] } {
      set out [[signal_pin [$iterm getInst] OUTPUT] getNet]
      if { $out ne "NULL" } {
        return [side_below $out]
      }
      continue
    }
    return free
  }
  return ""
}

proc add_pad { inst } {
  set block [ord::get_db_block]
  set input [signal_pin $inst INPUT]
  set name  [$inst getName]_pad
  while { [$block findInst $name] ne "NULL" } {
    append name _next
  }
  set pad [odb::dbInst_create $block $::llr_pad_master $name]
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set from [$input getNet]
  $input disconnect
  [signal_pin $pad INPUT] connect $from
  [signal_pin $pad OUTPUT] connect $net
  $input connect $net
  return $pad
}

# Takes out the pad ahead of a top buffer, and returns that buffer
proc remove_pad { pad } {
  set input  [signal_pin $pad INPUT]
  set output [signal_pin $pad OUTPUT]
  set from   [$input getNet]
  set net    [$output getNet]
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  foreach iterm $loads {
    $iterm connect $from
  }
  return [[lindex $loads 0] getInst]
}

# ----------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------
# One pad measures a pad's delay, then the count that the rest of the gap
# asks for goes in, at most LLR_PAD_LIMIT on one clock.
proc side_gap { clock side } {
  lassign [gated_and_free $clock] gated free
  return [expr { $side eq "free" ? $gated - $free : $free - $gated }]
}

foreach clock {core_clk rx_clk} {
  set root_net [[$block findBTerm $clock] getNet]
  set means    [gated_and_free $clock]
  if { $means eq "" } {
    utl::info FLW 984 "$clock: no gated or no free registers, nothing to align"
    continue
  }
  lassign $means gated free
  set first_gap [expr { $gated - $free }]
  set side      [expr { $first_gap > 0 ? "free" : "gated" }]
  set top       [side_top $root_net $side]
  if { $top eq "" } {
    utl::warn FLW 983 "$clock: no top buffer of the $side registers, left as built"
    continue
  }
  set pads 0
  set gap  [expr { abs($first_gap) }]
  if { $gap > 3e-12 } {
    set top [add_pad $top]
    set pads 1
    estimate_parasitics -placement
    set last [side_gap $clock $side]
    set step [expr { max(1e-12, $gap - $last) }]
    if { abs($last) > $gap } {
      set top [remove_pad $top]
      set pads 0
      set last $gap
    }
    set more [expr { min($::env(LLR_PAD_LIMIT) - 1, max(0, int(round($last / $step)))) }]
    for { set index 0 } { $index < $more } { incr index } {
      set top [add_pad $top]
      incr pads
    }
    estimate_parasitics -placement
  }
  lassign [gated_and_free $clock] gated free
  utl::info FLW 981 [format "%s: gated registers %.1f ps after the free ones, %d pads ahead of the %s registers, now %.1f ps" \
    $clock [expr { $first_gap * 1e12 }] $pads $side [expr { ($gated - $free) * 1e12 }]]
}

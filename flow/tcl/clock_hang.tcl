# ----------------------------------------------------------------------
# clock_hang.tcl    Registers that the tree hangs on a branch net
# ----------------------------------------------------------------------
# Sourced by the ECO. The tree builder can leave a register's clock pin on
# a net that also drives the tree's lower buffers, so that the register
# gets one buffer stage fewer than its neighbours. In release run 6 it
# left u_rx_fifo.rd_gray_q[0] on clknet_3_1__leaf_core_clk_regs, which
# drives ten leaf buffers, from the tree step on: at SS it was clocked
# 27.6 ps ahead of the next register, and the partition's core skew was
# 63.2 ps against its 40 ps share (35.6 ps without it).
#
# Each such pin is moved to the leaf net below that branch whose driver
# lies nearest to the register. Only buffers are passed on the way down,
# so the register stays on its side of any clock gate. A leaf net is a
# clock net whose loads include no buffer.

proc hang_is_buffer { inst } {
  string match BUF* [[$inst getMaster] getName]
}

# Register (not buffer, gate or macro) whose clock pin this load is
proc hang_is_register_clock { iterm } {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] || [string match BUF* $name] || [string match INV* $name] ||
       [string match ICG* $name] } {
    return 0
  }
  return [expr { [[$iterm getMTerm] getSigType] eq "CLOCK" ||
                 [[$iterm getMTerm] getName] in {CLK CK} }]
}

proc hang_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Buffers that a clock net drives
proc hang_buffers { net } {
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [hang_is_buffer [$iterm getInst]] &&
         [hang_output_net [$iterm getInst]] ne "NULL" } {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

# Leaf nets below a branch net, with their drivers: {net buffer} pairs
proc hang_leaves { net { depth 0 } } {
  set leaves {}
  if { $depth > 16 } {
    return $leaves
  }
  foreach buffer [hang_buffers $net] {
    set out [hang_output_net $buffer]
    if { [llength [hang_buffers $out]] == 0 } {
      lappend leaves [list $out $buffer]
    } else {
      lappend leaves {*}[hang_leaves $out [expr { $depth + 1 }]]
    }
  }
  return $leaves
}

# Register clock pins on clock nets that also drive buffers: {iterm net}
proc hang_branch_sinks { block } {
  set found {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [llength [hang_buffers $net]] == 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [hang_is_register_clock $iterm] } {
        lappend found [list $iterm $net]
      }
    }
  }
  return $found
}

# Moves each register clock pin on a branch net to its nearest leaf net,
# and returns the count moved
proc hang_move_branch_sinks { block } {
  set moved 0
  foreach entry [hang_branch_sinks $block] {
    lassign $entry iterm net
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best  {}
    set reach {}
    foreach leaf [hang_leaves $net] {
      lassign $leaf out buffer
      lassign [$buffer getLocation] bx by
      set distance [expr { abs($bx - $x) + abs($by - $y) }]
      if { $reach eq {} || $distance < $reach } {
        set reach $distance
        set best  $out
      }
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if { $best eq {} } {
      utl::warn FLW 966 "ECO: $pin on branch net [$net getName] has no leaf net below it"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    utl::report [format "ECO: register clock %s moved from branch net %s to leaf net %s (driver %.1f um away)" \
      $pin [$net getName] [$best getName] [expr { $reach / double([$block getDbUnitsPerMicron]) }]]
  }
  return $moved
}

# ----------------------------------------------------------------------
# scan_reorder.tcl    Reorder each chain's domain runs by clock leaf
# ----------------------------------------------------------------------
# Chains are stitched by location before the tree exists, so neighbours
# in a chain often hang on different branches, and at the fast corner
# such a shift path misses hold by the skew and the derate on the
# unshared clock path. After the tree, each run of one domain's flops
# between lockups is reordered so that flops on the same leaf net follow
# each other, leaves in the order in which the stitch reached them.
# Chain membership, lengths, domains and lockups stay as stitched.

source $::env(LLR_FLOW_TCL)/scan_lib.tcl

set block [ord::get_db_block]

# Next element of a chain behind a net: a flop's SI, a lockup's D, a
# hardened block's scan_in, the scan_out port, or a buffer that leads to
# one of them
proc chain_next { net bit { depth 0 } } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if { [[$inst getMaster] isBlock] && $pin eq "scan_in\[$bit\]" } {
      return [list block $iterm]
    }
    if { $pin eq "SI" && [scan_is_flop $inst] } {
      return [list flop $iterm]
    }
    if { $pin eq "D" && [string match "scan_lockup_*" [$inst getName]] } {
      return [list lockup $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      return [list port $bterm]
    }
  }
  if { $depth < 16 } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set beyond [[$iterm getInst] findITerm Y]
      if { [$beyond getNet] ne "NULL" && [lindex [chain_next [$beyond getNet] $bit [expr { $depth + 1 }]] 0] ne "end" } {
        return [list buffer $iterm]
      }
    }
  }
  return [list end ""]
}

# Whether a buffer's output leads to the chain alone, through further
# buffers
proc chain_only { iterm } {
  set net   [[[$iterm getInst] findITerm Y] getNet]
  set loads {}
  foreach other [$net getITerms] {
    if { [$other isInputSignal] } {
      lappend loads $other
    }
  }
  if { [llength $loads] + [llength [$net getBTerms]] != 1 } {
    return 0
  }
  if { [llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [chain_only [lindex $loads 0]]
  }
  return 1
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc centre { inst } {
  return [box_centre [$inst getBBox]]
}

# Nearest-neighbour order of items {point payload} from a start point
proc nearest_order { items start } {
  set ordered {}
  set here $start
  while { [llength $items] > 0 } {
    set best 0
    set best_distance [distance $here [lindex $items 0 0]]
    for { set index 1 } { $index < [llength $items] } { incr index } {
      set gap [distance $here [lindex $items $index 0]]
      if { $gap < $best_distance } {
        set best $index
        set best_distance $gap
      }
    }
    lappend ordered [lindex $items $best 1]
    set here  [lindex $items $best 0]
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# Flops of a run, grouped by the net at their clock pin. Leaves follow
# each other in the order in which the stitch reached them (by the mean
# place of their flops in the run), forwards or backwards, whichever
# joins the run's entry and exit by the shorter way. A nearest-neighbour
# tour of the leaves left its stragglers for last and then jumped back
# across the level. Inside a leaf, flops are in nearest-neighbour order,
# either from the previous leaf's last flop or backwards from the next
# leaf's mean place, whichever gives the shorter longest hop. Forwards
# alone left a leaf's far flops for last, and the hop from them into the
# next leaf was 176.6 um in the release layout.
proc leaf_order { flops start finish } {
  set groups [dict create]
  set index 0
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf $flop
    dict lappend places $leaf $index
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum [::tcl::mathop::+ {*}[dict get $places $leaf]]
    set x 0
    set y 0
    foreach flop $members {
      lassign [centre $flop] fx fy
      incr x $fx
      incr y $fy
    }
    set count [llength $members]
    lappend keyed [list [expr { double($sum) / $count }] $members \
      [list [expr { $x / $count }] [expr { $y / $count }]]]
  }
  set leaves [lsort -real -index 0 $keyed]
  set forwards  [expr { [distance $start [lindex $leaves 0 2]] + [distance [lindex $leaves end 2] $finish] }]
  set backwards [expr { [distance $start [lindex $leaves end 2]] + [distance [lindex $leaves 0 2] $finish] }]
  if { $backwards < $forwards } {
    set leaves [lreverse $leaves]
  }

  set ordered {}
  set here $start
  for { set index 0 } { $index < [llength $leaves] } { incr index } {
    set target $finish
    if { $index + 1 < [llength $leaves] } {
      set target [lindex $leaves [expr { $index + 1 }] 2]
    }
    set points {}
    foreach flop [lindex $leaves $index 1] {
      lappend points [list [centre $flop] $flop]
    }
    set run [nearest_order $points $here]
    set reverse [lreverse [nearest_order $points $target]]
    if { [longest_hop $here $reverse $target] < [longest_hop $here $run $target] } {
      set run $reverse
    }
    lappend ordered {*}$run
    set here [centre [lindex $run end]]
  }
  return $ordered
}

# Longest hop of a path of flops from a start point to a finish point
proc longest_hop { start flops finish } {
  set longest 0
  set here $start
  foreach flop $flops {
    set point [centre $flop]
    set longest [expr { max($longest, [distance $here $point]) }]
    set here $point
  }
  return [expr { max($longest, [distance $here $finish]) }]
}

proc leaf_changes { flops } {
  set changes 0
  for { set index 1 } { $index < [llength $flops] } { incr index } {
    set previous [lindex $flops [expr { $index - 1 }]]
    if { [[[lindex $flops $index] findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet] } {
      incr changes
    }
  }
  return $changes
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set hop_ceiling [expr { ($::env(LLR_SCAN_HOP_LIMIT) - $::env(LLR_SCAN_HOP_MARGIN)) * $dbu }]
set runs_kept    0
set tails_kept   0
set links_before 0
set links_after  0
foreach scan_in [scan_bus_ports $block scan_in] {
  regexp {\[([0-9]+)\]} [$scan_in getName] -> bit
  set net         [$scan_in getNet]
  set entry_net   $net
  set entry_point [box_centre [$scan_in getBBox]]
  set run {}
  while { 1 } {
    lassign [chain_next $net $bit] kind item
    if { $kind eq "flop" } {
      set inst [$item getInst]
      if { [llength $run] > 0 && [scan_clock_root $inst] ne [scan_clock_root [lindex $run end]] } {
        utl::error FLW 971 "chain $bit changes domain at [$inst getName] without a lockup"
      }
      lappend run $inst
      set net [output_net $inst QN]
      continue
    }
    if { $kind eq "end" } {
      utl::error FLW 972 "chain $bit ends at net [$net getName] without reaching a port"
    }

    # A run ends at a lockup, a port buffer or the port: rewire its flops
    # in leaf order between its entry net and the element that follows.
    # No run ends on a synchronizer's first stage, before a lockup either:
    # that stage would then drive the lockup latch besides its second
    # stage, which the crossing check fails (run llr_port_route_3).
    if { [llength $run] == 1 && [scan_is_first_stage [lindex $run 0]] } {
      utl::error FLW 974 "chain $bit has a run of one synchronizer first stage, [[lindex $run 0] getName]"
    }
    if { [llength $run] > 1 } {
      if { $kind eq "port" } {
        set exit_point [box_centre [$item getBBox]]
      } else {
        set exit_point [centre [$item getInst]]
      }
      set ordered [leaf_order $run $entry_point $exit_point]
      if { [scan_is_first_stage [lindex $ordered end]] } {
        for { set index [expr { [llength $ordered] - 2 }] } { $index >= 0 } { incr index -1 } {
          if { ![scan_is_first_stage [lindex $ordered $index]] } {
            break
          }
        }
        if { $index < 0 } {
          utl::error FLW 973 "chain $bit can only end on a synchronizer's first stage"
        }
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
      }

      # A run keeps its stitched order where the leaf order would take a
      # hop past the hop limit less the margin for later legalization,
      # and further than the stitch did.
      set reordered_hop [longest_hop $entry_point $ordered $exit_point]
      set stitched_hop  [longest_hop $entry_point $run $exit_point]
      if { $reordered_hop > $hop_ceiling && $reordered_hop > $stitched_hop } {
        utl::warn FLW 975 [format "chain %d: run of %d flops from %s keeps its stitched order,\
          leaf order would make a %.1f um hop" $bit [llength $run] [[lindex $run 0] getName] \
          [expr { double($reordered_hop) / $dbu }]]
        set ordered $run
        incr runs_kept
      }
      # A port buffer that also drives the tail flop's logic moves with the
      # buffer's input, so such a run keeps its tail. In release run 2 the
      # buffer of chain 7 moved to a new tail with the read data of
      # g_store[0] bit 192 behind it, and the slice's netlist differed
      # from its RTL at u_port_0/st_rdata[192].
      if { $kind eq "buffer" && ![chain_only $item] } {
        set tail    [lindex $run end]
        set ordered [concat [lsearch -all -inline -not -exact $ordered $tail] [list $tail]]
        incr tails_kept
      }
      incr links_before [leaf_changes $run]
      incr links_after  [leaf_changes $ordered]
      foreach flop $run {
        [$flop findITerm SI] disconnect
      }
      $item disconnect
      set head $entry_net
      foreach flop $ordered {
        [$flop findITerm SI] connect $head
        set head [output_net $flop QN]
      }
      $item connect $head
    }
    set run {}

    # Past a hardened block, a lockup or a buffer, the next run starts at
    # its output
    switch $kind {
      port {
        break
      }
      block {
        set next [[$item getInst] findITerm "scan_out\[$bit\]"]
        set net  [$next getNet]
        set entry_point [box_centre [$next getBBox]]
      }
      lockup {
        set net [output_net [$item getInst] Q]
        set entry_point [centre [$item getInst]]
      }
      buffer {
        set net [output_net [$item getInst] Y]
        set entry_point [centre [$item getInst]]
      }
    }
    set entry_net $net
  }
}

utl::info FLW 970 "scan reorder: links between clock leaves $links_before before, $links_after after,\
  $runs_kept runs in stitched order, $tails_kept tails kept at a shared port buffer"

# ----------------------------------------------------------------------
# clock_split.tcl    Split a clock net's loads by place
# ----------------------------------------------------------------------
# Sourced by the tree step and by the ECO. Loads are halved along the
# longer side of their box until each group's box spans at most 'span'
# (width plus height, database units), and each group gets a buffer of
# its own at its centre, driven from the net, so every load keeps the
# same number of stages.

proc split_groups { iterms span } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $iterms] < 2 || $dx + $dy <= $span } {
    return [list $iterms]
  }
  set axis [expr { $dx >= $dy ? 0 : 1 }]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $span] \
                 [split_groups [lrange $sorted $half end] $span]]
}

# Returns the buffers made, named PREFIX_N from the first free N
proc split_clock_net { net master span prefix } {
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
    $part setSigType CLOCK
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

# The same groups, each driven by a copy of the net's own buffer, which
# keeps the group nearest to it. The copies take their input from the
# buffer's input net, so the loads keep their number of stages and about
# their latency. Returns the copies made, or nothing where the net is not
# driven by a buffer.
proc clone_clock_driver { net span prefix } {
  set block  [ord::get_db_block]
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    return {}
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }

  # The driver keeps the group whose centre is nearest to it
  lassign [$driver getLocation] driver_x driver_y
  set groups  {}
  set nearest ""
  foreach group [split_groups $loads $span] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest          [llength $groups]
      set nearest_distance $distance
    }
    lappend groups [list $x $y $group]
  }

  set copies {}
  set index  0
  for { set number 0 } { $number < [llength $groups] } { incr number } {
    if { $number == $nearest } {
      continue
    }
    lassign [lindex $groups $number] x y group
    while { [$block findInst ${prefix}_$index] ne "NULL" } {
      incr index
    }
    set copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_$index]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set part [odb::dbNet_create $block ${prefix}_${index}_net]
    $part setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $part
    }
    foreach iterm [$copy getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $input
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $part
      }
    }
    lappend copies $copy
  }
  return $copies
}

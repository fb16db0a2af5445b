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


# ----------------------------------------------------------------------
# clock_pre.tcl    Partition clock gates copied beside their registers
# ----------------------------------------------------------------------

source $::env(LLR_FLOW_TCL)/cts_pre.tcl

# The tree builder moves every clock gate to the centre of its
# registers' box and builds a tree of its own below it. The window's
# slots and the FIFO and replay rows each spread their registers over
# the same area, so their gates, roots and leaves all landed in one spot
# (95% of its area, most of the routing markers). Here every gate is
# copied once for each group of registers that lie together, each copy
# drives its group through one buffer, and the tree builder sees the
# copies as sinks of the trunk only.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set group_size  $::env(LLR_GATE_GROUP)
set group_span  [expr { int($::env(LLR_GATE_SPAN) * $dbu) }]

# Loads halved along the longer side of their box until each group
# holds at most size loads within span (width plus height)
proc gate_groups { iterms size span } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $iterms] < 2 || ([llength $iterms] <= $size && $dx + $dy <= $span) } {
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
  return [concat [gate_groups [lrange $sorted 0 [expr { $half - 1 }]] $size $span] \
                 [gate_groups [lrange $sorted $half end] $size $span]]
}

proc group_centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# A gate's output is too weak for a group (ICGx2 gave 97 ps of clock
# slew at SS on 16 registers within 20 um), so each gate drives one
# buffer at the centre of its group.
proc drive_group { gate gate_net group } {
  set block  [ord::get_db_block]
  set centre [group_centre $group]
  set buffer [odb::dbInst_create $block $::llr_group_buffer [$gate getName]_leaf]
  set net    [odb::dbNet_create $block [$gate_net getName]_leaf]
  $net setSigType CLOCK
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$centre
  $buffer setPlacementStatus PLACED
  $gate setLocation {*}$centre
  $gate setPlacementStatus PLACED
  lappend ::llr_gated_nets [$gate_net getName] [$net getName]
}

# ----------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------
set ::llr_group_buffer [[ord::get_db] findMaster $::env(LLR_GATE_BUFFER)]
set ::llr_gated_nets   {}
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set net   [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set groups [gate_groups $loads $group_size $group_span]

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block [$net getName]_copy_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    drive_group $copy $copy_net $group
    incr copies
  }
  drive_group $gate $net [lindex $groups 0]
}
utl::info FLW 980 [format "clock gates: %d in the netlist, %d copies, groups of at most %d registers within %.0f um" \
  [llength $gates] $copies $group_size $::env(LLR_GATE_SPAN)]

# The copies load each enable net many times over, so the enables are
# buffered before the tree is built.
estimate_parasitics -placement
repair_design
detailed_placement

# A fixed gate is neither moved nor copied again by the tree builder,
# and a skipped net gets no tree of its own.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus FIRM
  }
}
set_cts_config -skip_nets [join $::llr_gated_nets " "]

# ----------------------------------------------------------------------
# strip_cells.tcl    Slice cells off the partitions before legalization
# ----------------------------------------------------------------------
# Global placement leaves some slice cells over the partitions, pulled
# down by their scan hops, and legalization moves each to the nearest
# row. A status register 63 um into the row went to the south strip,
# 128 um from its logic, and its nets crossed the partitions, where
# global routing then failed with 1,802 overflows (GRT-0116). Every such
# cell therefore goes first to the strip that its connections lie in:
# the south strip only where all of them are there, else the north strip.

set block [ord::get_db_block]
set ::row_bottom ""
set ::row_top    ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "llr_port" } {
    continue
  }
  set box [$inst getBBox]
  if { $::row_bottom eq "" || [$box yMin] < $::row_bottom } {
    set ::row_bottom [$box yMin]
  }
  if { $::row_top eq "" || [$box yMax] > $::row_top } {
    set ::row_top [$box yMax]
  }
}
if { $::row_bottom eq "" } {
  utl::error FLW 980 "strip_cells: no llr_port instance in the slice"
}

proc over_row { inst } {
  set box [$inst getBBox]
  expr { [$box yMax] > $::row_bottom && [$box yMin] < $::row_top }
}

# Nets of more pins than this, such as scan enable and resets, say
# nothing about a cell's side
set net_limit 32

set over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [over_row $inst] } {
    lappend over $inst
  }
}

set north 0
set south 0
foreach inst $over {
  set all_south 1
  set seen 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > $net_limit } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || ([[$other_inst getMaster] getType] eq "CORE" && [over_row $other_inst]) } {
        continue
      }
      incr seen
      if { [[$other getBBox] yMin] >= $::row_bottom } {
        set all_south 0
      }
    }
    foreach bterm [$net getBTerms] {
      incr seen
      if { [[$bterm getBBox] yMin] >= $::row_bottom } {
        set all_south 0
      }
    }
  }
  lassign [$inst getLocation] x y
  if { $seen > 0 && $all_south } {
    set height [[$inst getMaster] getHeight]
    $inst setLocation $x [expr { $::row_bottom - $height }]
    incr south
  } else {
    $inst setLocation $x $::row_top
    incr north
  }
}
utl::info FLW 981 "strip_cells: [llength $over] cells over the partitions, $north to the north strip, $south to the south strip"

# South strip cells of the north side
# Global placement of release run 2 put two status registers into the
# south strip, whose connections all lay above the partitions. The tree
# builder then hung the status clock's tree across the partitions, and
# global routing failed with 3,439 overflows on 14 nets (GRT-0116). A
# south strip cell with more connections above the partitions than in
# the south strip therefore goes to the row above them, in rounds, since
# a lifted register left its inverter in the strip with more connections
# above after the first round (959 overflows on 2 nets).
set lifted 0
for { set round 1 } { $round <= 5 } { incr round } {
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    if { [[$inst getBBox] yMax] > $::row_bottom } {
      continue
    }
    set above 0
    set below 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > $net_limit } {
        continue
      }
      set boxes {}
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst } {
          lappend boxes [$other getBBox]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
      }
      foreach box $boxes {
        if { [$box yMin] >= $::row_top } {
          incr above
        } elseif { [$box yMax] <= $::row_bottom } {
          incr below
        }
      }
    }
    if { $above > $below } {
      lassign [$inst getLocation] x y
      $inst setLocation $x $::row_top
      incr lifted
      incr moved
    }
  }
  if { $moved == 0 } {
    break
  }
}
utl::info FLW 982 "strip_cells: $lifted cells of the south strip to the row above the partitions"

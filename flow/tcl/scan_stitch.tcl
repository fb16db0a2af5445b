# ----------------------------------------------------------------------
# scan_stitch.tcl    Stitch scan chains by location after global placement
# ----------------------------------------------------------------------
# Flops are ordered domain by domain along a serpentine of horizontal
# bands and shared out into equal chains. A level whose chains first run
# through a row of hardened blocks sweeps its own flops column by column
# back from the last block instead. A lockup latch, clocked by the
# launching flop's clock and open while it is low, sits at each change of
# domain, and at the end of a chain that does not end on the main clock.
# SDFH has only QN, so every flop inverts; the latches do not.

source $::env(LLR_FLOW_TCL)/scan_lib.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_inputs  [scan_bus_ports $block scan_in]
set scan_outputs [scan_bus_ports $block scan_out]
set chain_count  [llength $scan_inputs]
if { $chain_count != $::env(LLR_SCAN_CHAINS) || [llength $scan_outputs] != $chain_count } {
  utl::error FLW 930 "expected $::env(LLR_SCAN_CHAINS) scan_in and scan_out ports, found\
    $chain_count and [llength $scan_outputs]"
}
set lockup_master [$db findMaster $::env(LLR_LOCKUP_CELL)]

proc scan_bterm_net { block bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$bterm getName]_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Block pin scan_in[bit] fed by a net, directly or through the buffers
# that port buffering put in
proc scan_block_input { net bit } {
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] && [[$iterm getMTerm] getName] eq "scan_in\[$bit\]" } {
        return $iterm
      }
      if { [string match "BUF*" [$master getName]] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Net that a chain continues from: scan_in itself, or the scan_out pin of
# the last hardened block that it runs through
proc scan_chain_head { block scan_in } {
  set net [scan_bterm_net $block $scan_in]
  set name [$scan_in getName]
  regexp {\[([0-9]+)\]} $name -> bit
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set input [scan_block_input $net $bit]
    if { $input eq "" } {
      return [list $net $name]
    }
    set next [[$input getInst] findITerm "scan_out\[$bit\]"]
    set name "[[$next getInst] getName]/[[$next getMTerm] getName]"
    set net [$next getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[[$next getInst] getName]_scan_out_$bit"]
      $next connect $net
    }
  }
  utl::error FLW 936 "scan_in\[$bit\] runs through more than 64 blocks"
}

# Constant source behind buffers, as the RTL leaves scan_out
proc scan_is_constant { net } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if { [string match "TIE*" [$master getName]] } {
      return 1
    }
    set pin [scan_through_pin $master]
    if { $pin eq "" } {
      return 0
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  return 0
}

# Remove a tie and its buffers once nothing reads them
proc scan_remove_dead { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [scan_driver $net]
    odb::dbNet_destroy $net
    if { $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    set pin [scan_through_pin [$inst getMaster]]
    set next "NULL"
    if { $pin ne "" } {
      set next [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

# ----------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------
set core [$block getCoreArea]
set band_count  [expr { 2 * $chain_count }]
set band_height [expr { double([$core dy]) / $band_count }]

foreach inst [scan_flops $block] {
  set name [$inst getName]
  set domain($name) [scan_clock_root $inst]
  if { $domain($name) eq "unknown" } {
    utl::error FLW 931 "no clock port found for scan flop $name"
  }
  lappend members($domain($name)) $inst
}
if { ![array exists members] } {
  utl::error FLW 932 "no scan flops found"
}

# Serpentine of horizontal bands, alternately west to east and back
proc scan_serpentine { insts core band_height } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { int(($y - [$core yMin]) / $band_height) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_split { items pieces } {
  set size [expr { int(ceil(double([llength $items]) / $pieces)) }]
  set parts {}
  for { set piece 0 } { $piece < $pieces } { incr piece } {
    lappend parts [lrange $items [expr { $piece * $size }] [expr { ($piece + 1) * $size - 1 }]]
  }
  return $parts
}

set main_clock $::env(LLR_SCAN_MAIN_CLOCK)
set main {}
if { [info exists members($main_clock)] } {
  set main [scan_serpentine $members($main_clock) $core $band_height]
}
set ranked {}
foreach clock [array names members] {
  if { $clock ne $main_clock } {
    lappend ranked [list [llength $members($clock)] $clock]
  }
}
set others {}
set domains [list $main_clock]
foreach entry [lsort -integer -index 0 $ranked] {
  set clock [lindex $entry 1]
  lappend domains $clock
  lappend others {*}[scan_serpentine $members($clock) $core $band_height]
}

# ----------------------------------------------------------------------
# Cut into chains
# ----------------------------------------------------------------------
# Each chain starts and ends on the main clock's registers, with its share
# of the other domains in the middle, so the ports are timed against that
# clock and copies of a block chain into each other without a lockup.
proc scan_band_split { main others chain_count } {
  set main_parts  [scan_split $main [expr { 2 * $chain_count }]]
  set other_parts [scan_split $others $chain_count]
  set chains {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lappend chains [concat [lindex $main_parts [expr { 2 * $chain }]] \
      [lindex $other_parts $chain] [lindex $main_parts [expr { 2 * $chain + 1 }]]]
  }
  return $chains
}

# Nearest-neighbour order of flops from a point, which returns the last
# flop's place in the variable named by end
proc scan_nearest { flops start end } {
  upvar $end here
  set here $start
  set ordered {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_gap Inf
    for { set index 0 } { $index < [llength $flops] } { incr index } {
      lassign [[lindex $flops $index] getLocation] x y
      set gap [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
      if { $gap < $best_gap } {
        set best $index
        set best_gap $gap
      }
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    set here [$flop getLocation]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

# Shorter order of a chain made of runs that must stay whole and in
# order: 2-opt moves inside each run (a stretch of one run reversed),
# judged on the Manhattan length of the whole path from start, the hops
# into and out of the run included. Nearest-neighbour order leaves a
# run's stragglers to its end, where its last flop can lie a column's
# width from the next run's first (186.8 um in trial llr_slice_grt_5);
# the moves also turn a run end for end toward the next one.
proc scan_two_opt { start runs } {
  set path {}
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  set bounds {}
  foreach run $runs {
    if { [llength $run] == 0 } {
      continue
    }
    set first [expr { [llength $path] + 1 }]
    foreach flop $run {
      lappend path $flop
      lassign [$flop getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    lappend bounds [list $first [llength $path]]
  }
  set last [llength $path]
  for { set pass 0 } { $pass < 100 } { incr pass } {
    set improved 0
    foreach bound $bounds {
      lassign $bound a b
      for { set i $a } { $i < $b } { incr i } {
        set p [expr { $i - 1 }]
        set xp [lindex $xs $p]
        set yp [lindex $ys $p]
        for { set j [expr { $i + 1 }] } { $j <= $b } { incr j } {
          set xi [lindex $xs $i]
          set yi [lindex $ys $i]
          set xj [lindex $xs $j]
          set yj [lindex $ys $j]
          set old [expr { abs($xp - $xi) + abs($yp - $yi) }]
          set new [expr { abs($xp - $xj) + abs($yp - $yj) }]
          if { $j < $last } {
            set n [expr { $j + 1 }]
            set xn [lindex $xs $n]
            set yn [lindex $ys $n]
            set old [expr { $old + abs($xj - $xn) + abs($yj - $yn) }]
            set new [expr { $new + abs($xi - $xn) + abs($yi - $yn) }]
          }
          if { $new < $old } {
            set path [lreplace $path [expr { $i - 1 }] [expr { $j - 1 }] \
              {*}[lreverse [lrange $path [expr { $i - 1 }] [expr { $j - 1 }]]]]
            set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
            set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
            set improved 1
          }
        }
      }
    }
    if { !$improved } {
      break
    }
  }
  return $path
}

# Column sweep behind a row of hardened blocks. The chains reach the
# level's own flops at the east end of the row, so each chain takes a
# band of every column's flops of each domain (the short band rotating
# from chain to chain, to keep the lengths even) and visits the
# columns from east to west. Within a column the two domains alternate
# (main first, then the others, then the others first in the next
# column), so a chain changes domain once per column and no hop spans
# more than about one column.
proc scan_column_split { block domains domain_members chain_count start } {
  set columns {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [$inst findITerm "scan_out\[0\]"] ne "NULL" } {
      lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set columns [lsort -integer -decreasing -index 0 $columns]
  set column_count [llength $columns]

  # Flops of each domain by column, each column's list from south to north
  foreach clock $domains {
    for { set column 0 } { $column < $column_count } { incr column } {
      set share($clock,$column) {}
    }
    foreach inst [dict get $domain_members $clock] {
      lassign [$inst getLocation] x y
      set column [expr { $column_count - 1 }]
      for { set index 0 } { $index < $column_count } { incr index } {
        if { $x >= [lindex $columns $index 0] } {
          set column $index
          break
        }
      }
      lappend keyed($clock,$column) [list $y $x $inst]
    }
    for { set column 0 } { $column < $column_count } { incr column } {
      if { [info exists keyed($clock,$column)] } {
        set sorted {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed($clock,$column)]] {
          lappend sorted [lindex $entry 2]
        }
        set share($clock,$column) [scan_split $sorted $chain_count]
      }
    }
  }

  set main   [lindex $domains 0]
  set others [lrange $domains 1 end]
  set chains {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set here  $start
    set runs {}
    for { set column 0 } { $column < $column_count } { incr column } {
      set order [expr { $column % 2 ? [concat $others [list $main]] : [concat [list $main] $others] }]
      foreach clock $order {
        set run [lindex $share($clock,$column) [expr { ($chain + $column) % $chain_count }]]
        lappend runs [scan_nearest $run $here here]
      }
    }
    lappend chains [scan_two_opt $start $runs]
  }
  return $chains
}

# The row of hardened blocks ends where scan_in[0] leaves the last block
set block_row 0
lassign [scan_chain_head $block [lindex $scan_inputs 0]] first_head first_head_name
if { [string match "*/scan_out*" $first_head_name] } {
  set block_row 1
  set exit_inst [$block findInst [lindex [split $first_head_name /] 0]]
  set exit_box  [$exit_inst getBBox]
  set exit_point [list [$exit_box xMax] [$exit_box yMax]]
}

if { $block_row } {
  set domain_members [dict create]
  foreach clock $domains {
    dict set domain_members $clock $members($clock)
  }
  set chains [scan_column_split $block $domains $domain_members $chain_count $exit_point]
} else {
  set chains [scan_band_split $main $others $chain_count]
}

# A run of one domain never ends on a synchronizer's first stage, at a
# lockup or at the chain's end: bring the run's last other flop to its end.
proc scan_run_ends { flops domain_name } {
  upvar $domain_name domain
  set index 0
  while { $index < [llength $flops] } {
    set clock $domain([[lindex $flops $index] getName])
    set last $index
    while { $last + 1 < [llength $flops] && $domain([[lindex $flops [expr { $last + 1 }]] getName]) eq $clock } {
      incr last
    }
    if { [scan_is_first_stage [lindex $flops $last]] } {
      for { set other [expr { $last - 1 }] } { $other >= $index } { incr other -1 } {
        if { ![scan_is_first_stage [lindex $flops $other]] } {
          break
        }
      }
      if { $other < $index } {
        return -code error "a run of $clock can only end on synchronizer stage [[lindex $flops $last] getName]"
      }
      set moved [lindex $flops $other]
      set flops [lreplace $flops $other $other]
      set flops [linsert $flops $last $moved]
    }
    set index [expr { $last + 1 }]
  }
  return $flops
}

set total  [expr { [llength $main] + [llength $others] }]
set length 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { [catch { scan_run_ends [lindex $chains $chain] domain } flops] } {
    utl::error FLW 933 "chain $chain: $flops"
  }
  set members_of($chain) $flops
  set length [expr { max($length, [llength $flops]) }]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------
proc scan_add_lockup { block master chain number launch net } {
  set name "scan_lockup_${chain}_${number}"
  set latch [odb::dbInst_create $block $master $name]
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return [list $latch $out]
}

set report {}
set lockup_total 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in  [lindex $scan_inputs $chain]
  set scan_out [lindex $scan_outputs $chain]

  # Where scan_in already runs through a row of hardened blocks, the
  # level's own flops follow the last of them; scan_out is tied low in the
  # RTL until now.
  lassign [scan_chain_head $block $scan_in] head head_name
  set out_net [$scan_out getNet]
  if { $out_net ne "NULL" } {
    if { ![scan_is_constant $out_net] } {
      utl::error FLW 935 "[$scan_out getName] is driven by logic before stitching"
    }
    $scan_out disconnect
    scan_remove_dead $out_net
  }

  set previous ""
  set lockups 0
  set lines [list "chain $chain from $head_name"]
  foreach inst $members_of($chain) {
    set clock $domain([$inst getName])
    if { $previous ne "" && $domain([$previous getName]) ne $clock } {
      lassign [scan_add_lockup $block $lockup_master $chain $lockups $previous $head] latch head
      lappend lines [format "  lockup  %-12s %s" $domain([$previous getName]) [$latch getName]]
      incr lockups
    }
    [$inst findITerm SI] connect $head
    lappend lines [format "  flop    %-12s %s" $clock [$inst getName]]
    set head [scan_output_net $block $inst QN]
    set previous $inst
  }
  if { $previous ne "" && $domain([$previous getName]) ne $main_clock } {
    lassign [scan_add_lockup $block $lockup_master $chain $lockups $previous $head] latch head
    lappend lines [format "  lockup  %-12s %s" $domain([$previous getName]) [$latch getName]]
    incr lockups
  }
  $scan_out connect $head
  lappend lines "  to [$scan_out getName]"

  set flop_count [llength $members_of($chain)]
  lappend report [format "chain %d  flops %d  lockups %d  inversions %d  (scan_out carries scan_in %s)" \
    $chain $flop_count $lockups $flop_count [expr { $flop_count % 2 ? "inverted" : "true" }]]
  lappend details {*}$lines
  incr lockup_total $lockups
}

# ----------------------------------------------------------------------
# Chain order report
# ----------------------------------------------------------------------
set handle [open $::env(LLR_SCAN_ORDER_FILE) w]
puts $handle "# Scan chains of $::env(DESIGN_NAME), stitched after global placement."
puts $handle "# Each SDFH flop inverts (QN only); lockup latches DLLx1 do not."
puts $handle "# Domains in chain order: $domains"
foreach line $report {
  puts $handle $line
}
puts $handle ""
foreach line $details {
  puts $handle $line
}
close $handle

utl::info FLW 934 "Scan: $total flops in $chain_count chains of up to $length, $lockup_total lockup latches,\
  order in $::env(LLR_SCAN_ORDER_FILE)."

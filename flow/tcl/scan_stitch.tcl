# ----------------------------------------------------------------------
# scan_stitch.tcl    Stitch scan chains by location after global placement
# ----------------------------------------------------------------------
# Flops are ordered domain by domain along a serpentine of horizontal
# bands and shared out into equal chains. A lockup latch, clocked by the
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
set main_parts  [scan_split $main [expr { 2 * $chain_count }]]
set other_parts [scan_split $others $chain_count]
set total  [expr { [llength $main] + [llength $others] }]
set length 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members_of($chain) [concat [lindex $main_parts [expr { 2 * $chain }]] \
    [lindex $other_parts $chain] [lindex $main_parts [expr { 2 * $chain + 1 }]]]
  set length [expr { max($length, [llength $members_of($chain)]) }]

  # No chain may end on a synchronizer's first stage: bring the last
  # other flop of the same domain to the end.
  set flops $members_of($chain)
  set last [lindex $flops end]
  if { $last ne "" && [scan_is_first_stage $last] } {
    for { set index [expr { [llength $flops] - 2 }] } { $index >= 0 } { incr index -1 } {
      set candidate [lindex $flops $index]
      if { $domain([$candidate getName]) eq $domain([$last getName])
           && ![scan_is_first_stage $candidate] } {
        set members_of($chain) [concat [lreplace $flops $index $index] [list $candidate]]
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 933 "chain $chain can only end on synchronizer stage [$last getName]"
    }
  }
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

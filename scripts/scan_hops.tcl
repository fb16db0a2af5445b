# ----------------------------------------------------------------------
# scan_hops.tcl    Longest scan shift hop of a placed level
# ----------------------------------------------------------------------
# LLR_HOPS_DB names the database and LLR_FLOW_TCL the flow's Tcl folder.
# LLR_HOPS_LIMIT (um) defaults to the slice's 175 um: a column's width
# and the height of the store band above a partition.

source $::env(LLR_FLOW_TCL)/scan_lib.tcl
read_db $::env(LLR_HOPS_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr { [info exists ::env(LLR_HOPS_LIMIT)] ? $::env(LLR_HOPS_LIMIT) : 175.0 }]

proc box_point { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Pin position: the pin's box on a hardened block, else the cell's
proc iterm_point { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return [box_point [$iterm getBBox]]
  }
  return [box_point [$inst getBBox]]
}

# Next chain element behind a net. Buffers that repair put on a long hop
# are walked through, so a hop runs from element to element.
proc hop_next { net bit { depth 0 } } {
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
      if { [$iterm isInputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
        set beyond [[[$iterm getInst] findITerm Y] getNet]
        if { $beyond ne "NULL" && [lindex [hop_next $beyond $bit [expr { $depth + 1 }]] 0] ne "end" } {
          return [list buffer $iterm]
        }
      }
    }
  }
  return [list end ""]
}

# ----------------------------------------------------------------------
# Walk every chain
# ----------------------------------------------------------------------
set worst 0.0
set over  0
foreach scan_in [scan_bus_ports $block scan_in] {
  regexp {\[([0-9]+)\]} [$scan_in getName] -> bit
  set net   [$scan_in getNet]
  set here  [box_point [$scan_in getBBox]]
  set label [$scan_in getName]
  set longest 0.0
  set longest_text ""
  set hops 0
  while { 1 } {
    lassign [hop_next $net $bit] kind item
    if { $kind eq "end" } {
      utl::error FLW 981 "chain $bit ends at net [$net getName]"
    }
    if { $kind eq "buffer" } {
      set net [[[$item getInst] findITerm Y] getNet]
      continue
    }
    if { $kind eq "port" } {
      set point [box_point [$item getBBox]]
      set name  [$item getName]
    } else {
      set point [iterm_point $item]
      set name  "[[$item getInst] getName]/[[$item getMTerm] getName]"
    }
    set length [expr { double(abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])) / $dbu }]
    if { $length > $longest } {
      set longest $length
      set longest_text "$label -> $name"
    }
    if { $length > $limit } {
      incr over
      puts [format "  chain %d hop %.1f um: %s -> %s" $bit $length $label $name]
    }
    incr hops
    switch $kind {
      port {
        break
      }
      block {
        set next  [[$item getInst] findITerm "scan_out\[$bit\]"]
        set net   [$next getNet]
        set here  [iterm_point $next]
        set label "[[$item getInst] getName]/scan_out\[$bit\]"
      }
      flop {
        set net   [[[$item getInst] findITerm QN] getNet]
        set here  $point
        set label [[$item getInst] getName]
      }
      lockup {
        set net   [[[$item getInst] findITerm Q] getNet]
        set here  $point
        set label [[$item getInst] getName]
      }
    }
  }
  puts [format "chain %d  %5d hops  longest %6.1f um  %s" $bit $hops $longest $longest_text]
  set worst [expr { max($worst, $longest) }]
}

puts [format "SCAN HOPS %s: longest %.1f um, %d hops over %.1f um" \
  [expr { $over ? "FAIL" : "PASS" }] $worst $over $limit]
if { $over } {
  exit 1
}

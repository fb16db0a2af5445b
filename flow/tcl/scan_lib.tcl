# ----------------------------------------------------------------------
# scan_lib.tcl    Scan queries shared by swap, stitch and checks
# ----------------------------------------------------------------------

# Scan twin of a plain flop master, or "" when it has none. Reset
# synchronizers map to DFFASRHQN, which has no twin and stays unscanned.
proc scan_twin_name { master_name } {
  if { [regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    return "SDFH${drive}_${suffix}"
  }
  return ""
}

proc scan_is_flop { inst } {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc scan_flops { block } {
  set flops {}
  foreach inst [$block getInsts] {
    if { [scan_is_flop $inst] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_iterm_net_name { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    return ""
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  return [$net getName]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Input pin that a clock or a data bit passes through, or "" for a cell
# that is neither a clock gate nor a one-input cell.
proc scan_through_pin { master } {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      lappend inputs [$mterm getName]
    }
  }
  if { [string match "ICG*" [$master getName]] } {
    return CLK
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return ""
}

# Clock domain of a register: the port whose clock reaches its CLK pin
# through buffers, inverters and clock gates. Hardened blocks and
# unrecognised drivers give "unknown".
proc scan_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set pin [scan_through_pin [[$driver getInst] getMaster]]
    if { $pin eq "" } {
      break
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  return unknown
}

# First stage of a two-stage synchronizer, by its register name in the
# llr_sync wrapper. The stitcher keeps it off the end of a chain.
proc scan_is_first_stage { inst } {
  return [string match $::env(LLR_SYNC_FIRST_STAGE) [$inst getName]]
}

# Ports of a bus, in bit order
proc scan_bus_ports { block base } {
  set ports {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${base}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit] } {
      lappend ports [list $bit $bterm]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $ports] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

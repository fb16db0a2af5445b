# ----------------------------------------------------------------------
# scan_write_netlist.tcl    Logical netlist of a placed or routed database
# ----------------------------------------------------------------------

read_db $::env(LLR_NETLIST_ODB)

# Masters without signal pins: taps, fillers and decaps
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(LLR_NETLIST_OUT)

# ----------------------------------------------------------------------
# pins.tcl    Slice pin regions above and below each column
# ----------------------------------------------------------------------
# Each port's core stream enters on the north edge above its column and
# its MAC side leaves on the south edge below it, with the MAC clocks at
# the column's centre. APB, core clock, resets, scan enable and test mode
# share a band at the centre of the north edge, which the two middle
# columns leave free. The scan chains enter and leave above column 0,
# where they enter u_port_0 and where the stitch ends them.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set centre [expr { double([$die xMin] + [$die xMax]) / 2 / $dbu }]
set shared_half 15.0

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc pin_region { edge from to patterns } {
  set names [port_names $patterns]
  if { [llength $names] == 0 } {
    utl::error FLW 950 "no ports match $patterns"
  }
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names
}

# Shared band
pin_region top [expr { $centre - 0.3 }] [expr { $centre + 0.3 }] {core_clk}
pin_region top [expr { $centre - $shared_half }] [expr { $centre + $shared_half }] \
  {apb_* core_rst_n scan_en test_mode}

# Scan chains above the east half of column 0, over u_port_0's own scan
# pins
set scan_west 56.0
set scan_east 72.0

# Columns
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "llr_port" } {
    continue
  }
  regexp {([0-9]+)$} [$inst getName] -> port
  set box  [$inst getBBox]
  set west [expr { double([$box xMin]) / $dbu + 1.0 }]
  set east [expr { double([$box xMax]) / $dbu - 1.0 }]
  set middle [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]

  # Keep the column's stream clear of the shared band
  set north_west $west
  set north_east $east
  if { $east > $centre - $shared_half && $west < $centre - $shared_half } {
    set north_east [expr { $centre - $shared_half }]
  }
  if { $west < $centre + $shared_half && $east > $centre + $shared_half } {
    set north_west [expr { $centre + $shared_half }]
  }
  if { $port == 0 } {
    set scan_from [expr { double([$box xMin]) / $dbu + $scan_west }]
    set scan_to   [expr { double([$box xMin]) / $dbu + $scan_east }]
    pin_region top $scan_from $scan_to {scan_in* scan_out*}
    set north_east [expr { $scan_from - 1.0 }]
  }
  pin_region top $north_west $north_east "sw_*_$port"

  pin_region bottom [expr { $middle - 3.0 }] [expr { $middle - 2.0 }] "tx_clk_$port"
  pin_region bottom [expr { $middle + 2.0 }] [expr { $middle + 3.0 }] "rx_clk_$port"
  pin_region bottom $west $east "mac_tx_*_$port mac_rx_*_$port tx_rst_n_$port rx_rst_n_$port"
}

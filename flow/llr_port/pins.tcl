# ----------------------------------------------------------------------
# pins.tcl    Partition pin regions on the north and south edges
# ----------------------------------------------------------------------
# North faces the store channel and the bank pair, south faces the MAC.
# The store bus sits in the middle of the north edge, under the channel
# between the banks, with the core stream to the west and configuration,
# status and scan to the east. place_pins then orders pins inside their
# region by the placed cells.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set centre [expr { $width / 2 }]

# Store band: wide enough for the st_* pins at two tracks each on M3 and M5
set store_half 16.0

# Pins stay this far from the corners. With 1 um, global routing
# overflowed in the north-west corner, where the core stream's wires have
# no room to spread westwards.
set corner_gap 4.0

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
    utl::error FLW 920 "no ports match $patterns"
  }
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names
}

# North edge
pin_region top [expr { $centre - 0.3 }] [expr { $centre + 0.3 }] {core_clk}
pin_region top [expr { $centre - $store_half }] [expr { $centre + $store_half }] {st_*}
pin_region top $corner_gap [expr { $centre - $store_half }] {sw_valid sw_ready sw_data* sw_sop sw_eop sw_bytes*}
pin_region top [expr { $centre + $store_half }] [expr { $width - $corner_gap }] \
  {sw_credit_* sw_nak_* cfg_* stat_* timer_tick core_rst_n scan_* test_mode}

# South edge
pin_region bottom [expr { $centre - 3.0 }] [expr { $centre - 2.0 }] {tx_clk}
pin_region bottom [expr { $centre + 2.0 }] [expr { $centre + 3.0 }] {rx_clk}
pin_region bottom $corner_gap [expr { $width - $corner_gap }] {mac_tx_* mac_rx_* tx_rst_n rx_rst_n}

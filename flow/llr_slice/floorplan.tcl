# ----------------------------------------------------------------------
# floorplan.tcl    Slice outline from the partition and the bank pair
# ----------------------------------------------------------------------
# Sets DIE_AREA and CORE_AREA ahead of ORFS's initialize_floorplan.

source $::env(LLR_FLOW_TCL)/outline_lib.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [outline_slice_plan $db $block]

dict with plan {
  set store_channel [expr { $bank_y - $port_y - $port_height }]
  set north_strip   [expr { $die_height - $bank_y - $bank_height }]
  foreach {name width} [list "south strip" $port_y "store channel" $store_channel \
                          "north strip" $north_strip "bank channel" $bank_channel] {
    if { $width > 10 * $dbu || $width < 0 } {
      utl::error FLW 940 [format "%s of %.3f um is outside 0 to 10 um" $name [expr { double($width) / $dbu }]]
    }
  }

  set um_width  [expr { double($die_width) / $dbu }]
  set um_height [expr { double($die_height) / $dbu }]
  set um_margin [expr { double($margin) / $dbu }]
  set ::env(DIE_AREA)  "0 0 $um_width $um_height"
  set ::env(CORE_AREA) "0 $um_margin $um_width [expr { $um_height - $um_margin }]"

  utl::info FLW 941 [format "Slice outline %.3f x %.3f um: %d partitions of %.3f x %.3f um,\
    south strip %.3f, store channel %.3f, north strip %.3f, bank channel %.3f um." \
    $um_width $um_height $ports [expr { double($port_width) / $dbu }] [expr { double($port_height) / $dbu }] \
    [expr { double($port_y) / $dbu }] [expr { double($store_channel) / $dbu }] \
    [expr { double($north_strip) / $dbu }] [expr { double($bank_channel) / $dbu }]]
}

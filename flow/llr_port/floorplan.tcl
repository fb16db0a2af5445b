# ----------------------------------------------------------------------
# floorplan.tcl    Partition outline from the bank pair and cell area
# ----------------------------------------------------------------------
# Sets DIE_AREA and CORE_AREA ahead of ORFS's initialize_floorplan.

source $::env(LLR_FLOW_TCL)/scan_lib.tcl
source $::env(LLR_FLOW_TCL)/outline_lib.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Width: the bank pair above, snapped down to the placement and pin grid
lassign [outline_macro_size $::env(LLR_BANK_LEF)] bank_width bank_height
set grid         [outline_grid $db]
set column_width [expr { 2 * $bank_width + $::env(LLR_BANK_CHANNEL) }]
set width        [expr { int($column_width * $dbu / $grid) * $grid }]

# Area of the scan netlist
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if { $twin ne "" } {
    set master [$db findMaster $twin]
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}

# Height at the target utilization, taps included, in whole row pairs
set site       [outline_site $db]
set row_height [$site getHeight]
set tap        [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr { double([$tap getWidth]) * [$tap getHeight] }]
set taps_per_row [expr { 2 + int(ceil(double($width) / (25 * $dbu))) }]
set height     [expr { $cell_area / ($::env(LLR_UTILIZATION) * $width) }]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set rows   [expr { 2 * int(ceil($height / (2.0 * $row_height))) }]
  set height [expr { ($cell_area + $rows * $taps_per_row * $tap_area) / ($::env(LLR_UTILIZATION) * $width) }]
}
set rows   [expr { 2 * int(ceil($height / (2.0 * $row_height))) }]

# The outline froze with the RTL at LLR_FROZEN_ROWS rows, the
# specification's area limit, so a netlist that would need more rows at
# the target utilization is placed denser within the frozen outline.
if { $rows > $::env(LLR_FROZEN_ROWS) } {
  set rows $::env(LLR_FROZEN_ROWS)
}
set height [expr { $rows * $row_height }]
set placed_utilization [expr { ($cell_area + $rows * $taps_per_row * $tap_area) / (double($width) * $height) }]

# Two spare rows' height above and below keep the edge rails inside the
# outline. East and west edges abut the neighbouring copies directly.
set margin    [expr { 2 * $row_height }]
set um_width  [expr { double($width) / $dbu }]
set um_height [expr { double($height + 2 * $margin) / $dbu }]
set um_margin [expr { double($margin) / $dbu }]
set ::env(DIE_AREA)  "0 0 $um_width $um_height"
set ::env(CORE_AREA) "0 $um_margin $um_width [expr { $um_height - $um_margin }]"

utl::info FLW 910 [format "Partition outline %.3f x %.3f um, %d rows, scan cell area %.1f um2 at %.1f%%." \
  $um_width $um_height $rows [expr { $cell_area / $dbu / $dbu }] [expr { 100 * $placed_utilization }]]

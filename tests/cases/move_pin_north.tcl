# ----------------------------------------------------------------------
# move_pin_north.tcl    Partition copy with mac_tx_valid on the north edge
# ----------------------------------------------------------------------
# Bad input for the floorplan check: LLR_MOVE_IN and LLR_MOVE_OUT name the
# placed database and the copy to write.

read_db $::env(LLR_MOVE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm mac_tx_valid]

foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
  }
  odb::dbBPin_destroy $bpin
}

set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$bpin setPlacementStatus PLACED
write_db $::env(LLR_MOVE_OUT)

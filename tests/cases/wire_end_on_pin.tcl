# ----------------------------------------------------------------------
# wire_end_on_pin.tcl    Wire ends on scan-enable strips, one at a gcell line
# ----------------------------------------------------------------------
# Bad input for gcell_line_pin_ends: two scan flops whose SE nets end on
# the cell's M2 strip, net cut_end at a gcell line and net free_end one
# M3 pitch beside it. Only cut_end may be listed.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
source $::env(LLR_FLOW_TCL)/wire_ends.tcl

set db    [ord::get_db]
set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip wire_end_on_pin]
set dbu   [$block getDbUnitsPerMicron]
proc dbu { microns } {
  expr { int(round($microns * $::dbu)) }
}
$block setDieArea [odb::new_Rect [dbu 0] [dbu 0] [dbu 11.4] [dbu 11.4]]

# Gcell grid of 0.57 um
set grid [odb::dbGCellGrid_create $block]
$grid addGridPatternX 0 21 [dbu 0.57]
$grid addGridPatternY 0 21 [dbu 0.57]

# Flops and nets
set master [$db findMaster SDFHx1_ASAP7_75t_L]
set m2     [[$db getTech] findLayer M2]
proc scan_flop { name x y } {
  set inst [odb::dbInst_create $::block $::master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# The SE strip spans x 2.211 to 3.229 um at y 0.036 to 0.054 um of the
# cell, so a cell at x 2.0 puts the gcell line x 2.85 on it.
set cases {
  cut_end  2.0 0.0  2.850
  free_end 2.0 2.7  2.886
}
foreach {name x y end} $cases {
  set inst [scan_flop ${name}_flop $x $y]
  set net  [odb::dbNet_create $block $name]
  [$inst findITerm SE] connect $net
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m2 ROUTED
  $encoder addPoint [dbu $end] [dbu [expr { $y + 0.045 }]]
  $encoder addPoint [dbu [expr { $x + 4.0 }]] [dbu [expr { $y + 0.045 }]]
  $encoder end
}

# Verdict
set found [gcell_line_pin_ends $block]
foreach end $found {
  puts "WIRE END $end"
}
set names [lsort -unique [lmap end $found { lindex $end 0 }]]
if { $names ne "cut_end" } {
  puts "FAIL: listed nets '$names', expected cut_end alone"
  exit 1
}
puts "PASS: the wire end on the gcell line is listed, the one beside it is not"

# ----------------------------------------------------------------------
# scan_swap.tcl    Replace plain flops by their SDFH scan twins
# ----------------------------------------------------------------------
# The stock scan_replace crashes on ASAP7, and swapMaster refuses masters
# with different pins, so each flop is rebuilt under its own name. SE goes
# to scan_en now; SI stays open until the chains are stitched after
# global placement.

source $::env(LLR_FLOW_TCL)/scan_lib.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 901 "scan_en port not found"
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net eq "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Swap
set swapped 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin_name [$master getName]]
  if { $twin_name eq "" } {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin eq "NULL" } {
    utl::error FLW 902 "scan twin $twin_name of [$inst getName] not loaded"
  }

  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    lappend pins $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net

  set area_before [expr { $area_before + [$master getWidth] * [$master getHeight] }]
  set area_after  [expr { $area_after + [$twin getWidth] * [$twin getHeight] }]
  incr swapped
}

set unscanned 0
foreach inst [$block getInsts] {
  if { [string match "DFF*" [[$inst getMaster] getName]] } {
    incr unscanned
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 903 [format "Scan swap: %d flops to SDFH, %.1f um2 added, %d flops left unscanned." \
  $swapped [expr { double($area_after - $area_before) / $dbu / $dbu }] $unscanned]

# ----------------------------------------------------------------------
# flow_place_report.tcl    Cell count, area, utilization and slack when placed
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' on a placed level, with the flow's SDC and both
# corners; slack is read at the slow corner with placement parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0
set cell_area 0
set slvt  0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] }]
    continue
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  if { [string match "TAPCELL*" [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  if { [string match "*_SL" [$master getName]] } {
    incr slvt
  }
}
set core [$block getCoreArea]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

set core_area [expr { double([$core dx]) * [$core dy] }]
set rows [list \
  "cells"                          $cells \
  "cell area (um2)"                [format %.1f [expr { $cell_area / $dbu / $dbu }]] \
  "core area (um2)"                [format %.1f [expr { $core_area / $dbu / $dbu }]] \
  "utilization, taps included (%)" [format %.1f [expr { 100.0 * $area / ($core_area - $macro_area) }]] \
  "SLVT share of cells (%)"        [format %.1f [expr { 100.0 * $slvt / $cells }]] \
  "setup WNS, slow (ps)"           [format %.1f [expr { 1e12 * [sta::worst_slack_scene $slow max] }]] \
  "setup TNS, slow (ps)"           [format %.1f [expr { 1e12 * [sta::total_negative_slack_scene_cmd $slow max] }]] \
  "hold WNS, fast (ps)"            [format %.1f [expr { 1e12 * [sta::worst_slack_scene $fast min] }]]]
set handle [open $::env(REPORTS_DIR)/place_summary.txt w]
foreach {label value} $rows {
  puts $handle [format "%-32s %s" $label $value]
  puts [format "%-32s %s" $label $value]
}
report_design_area
close $handle

# Worst paths, one an endpoint, sorted over all path groups
set paths $::env(REPORTS_DIR)/place_paths.txt
file delete $paths
foreach {corner delay} {slow max fast min} {
  set handle [open $paths a]
  puts $handle "$corner corner, [expr { $delay eq "max" ? "setup" : "hold" }]"
  close $handle
  report_checks -path_delay $delay -scene $corner -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format summary -digits 1 -no_line_splits >> $paths
}

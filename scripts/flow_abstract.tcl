# ----------------------------------------------------------------------
# flow_abstract.tcl    Timing views and abstract LEF of the partition
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' once for each corner (CORNERS holds one), with
# ABSTRACT_SOURCE naming the stage that the views are written from.

source $::env(SCRIPTS_DIR)/load.tcl

set stem  $::env(ABSTRACT_SOURCE)
set stage [string index $stem 0]

# write_timing_model counts each input's driving cell into the views, where
# the top adds its own, so the views are written from a copy of the SDC
# without set_driving_cell.
set handle [open $::env(RESULTS_DIR)/$stem.sdc]
set lines  [split [read $handle] "\n"]
close $handle
set handle [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_views.sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] "\n"]
close $handle
load_design $stem.odb $::env(DESIGN_NAME)_views.sdc

if { $stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# Source latency is the top's
set_clock_latency -source 0 [all_clocks]

# Mean clock latency at the registers, which the slice's clock balance
# adds to the arrival at the partition's pins
if { $stage >= 4 } {
  source /opt/signoff/sdc.tcl
  set handle [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_latency_$::env(CORNERS).tcl w]
  dict for {clock registers} [::clock_arrival::latencies] {
    set sums {}
    dict for {pin corners} $registers {
      dict for {corner seconds} $corners {
        dict lappend sums $corner $seconds
      }
    }
    dict for {corner values} $sums {
      set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] * 1e12 }]
      puts $handle [format "set ::%s_latency(%s,%s) %.1f" $::env(DESIGN_NAME) $clock $corner $mean]
    }
  }
  close $handle
}

foreach corner $::env(CORNERS) {
  write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

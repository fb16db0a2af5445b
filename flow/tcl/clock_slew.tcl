# ----------------------------------------------------------------------
# clock_slew.tcl    Clock-pin slew of a routed level at TT
# ----------------------------------------------------------------------
# Run in a session of its own, since the flow loads only the slow and the
# fast corner: LLR_SLEW_ODB and LLR_SLEW_SPEF give the layout and its
# extracted parasitics, LLR_SLEW_STAGE names the report line. Every
# register and macro clock pin is judged against LLR_CLOCK_SLEW_LIMIT ps.
# With LLR_SLEW_NETS set, the clock nets that hold a pin over the limit
# less LLR_CLOCK_SLEW_MARGIN ps are written there for the ECO to split.

foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(LLR_TYPICAL_LIBS)] {
  read_liberty $file
}
read_db $::env(LLR_SLEW_ODB)
read_spef $::env(LLR_SLEW_SPEF)

set ::clock_tree_built 1
source $::env(LLR_FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------
set limit  $::env(LLR_CLOCK_SLEW_LIMIT)
set target [expr { $limit - $::env(LLR_CLOCK_SLEW_MARGIN) }]
set pins   0
set over   {}
set worst  0
set nets   [dict create]
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set name [sta::get_full_name $pin]
  set slew [get_property [get_pins $name] slew_max]
  incr pins
  if { $slew > $worst } {
    set worst     $slew
    set worst_pin $name
  }
  if { $slew > $limit } {
    lappend over [list $slew $name]
  }
  if { $slew > $target } {
    set net [[sta::sta_to_db_net [$pin net]] getName]
    if { ![dict exists $nets $net] || [dict get $nets $net] < $slew } {
      dict set nets $net $slew
    }
  }
}

utl::report [format "CLOCK SLEW %s: worst %.2f ps at %s, %d of %d clock pins over %s ps" \
  $::env(LLR_SLEW_STAGE) $worst $worst_pin [llength $over] $pins $limit]
foreach entry [lsort -real -decreasing -index 0 $over] {
  utl::report [format "  %.2f ps  %s" {*}$entry]
}

if { [info exists ::env(LLR_SLEW_NETS)] && $::env(LLR_SLEW_NETS) ne "" } {
  set handle [open $::env(LLR_SLEW_NETS) w]
  dict for {net slew} $nets {
    puts $handle [list $net [format %.2f $slew]]
  }
  close $handle
  utl::report "CLOCK SLEW $::env(LLR_SLEW_STAGE): [dict size $nets] clock nets with a pin over $target ps"
}

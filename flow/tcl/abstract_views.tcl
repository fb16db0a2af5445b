# ----------------------------------------------------------------------
# abstract_views.tcl    Reset checks, input limits and clocks of views
# ----------------------------------------------------------------------
# LLR_ABSTRACT_LIBS names the Liberty views, LLR_RESET_PINS the reset pins.
# LLR_IDEAL_CLOCK_VIEWS is 1 for views written before the clock tree, and
# LLR_INPUT_SLEW_LIMIT is the kit's transition limit in the views' unit.
#
# write_timing_model writes the recovery check of each reset pin, which
# reaches only the asynchronous clear of an llr_reset_sync flop, as a
# setup check. The top reaches these pins only on asynchronous paths (a
# set_max_delay from its reset ports, which carry no input delay), and
# check_setup counts a setup check without a clocked arrival as an
# unconstrained endpoint. The check is renamed to what it is, so that its
# value and the top's reset bound both stay in force.
#
# Before the tree, the views' checks and delays are taken with ideal
# clocks, but their clock tree paths are measured through unbuffered
# clock-gate nets (1.1 to 2.8 ns on core_clk at the slow corner). The top
# would apply those to the ideal margins, so they are left out of such
# views, whose clocks are then ideal at both levels.

set renames {
  setup_rising  recovery_rising
  hold_rising   removal_rising
}

proc group_end { lines first } {
  set depth 0
  for { set i $first } { $i < [llength $lines] } { incr i } {
    set line  [lindex $lines $i]
    set depth [expr { $depth + [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $depth == 0 } {
      return $i
    }
  }
  return -1
}

proc pin_span { lines name } {
  for { set i 0 } { $i < [llength $lines] } { incr i } {
    if { [string match "pin(\"$name\")*" [string trim [lindex $lines $i]]] } {
      set last [group_end $lines $i]
      return [expr { $last < 0 ? {} : [list $i $last] }]
    }
  }
  return {}
}

# Lines of the view without its clock tree path groups
proc drop_clock_tree_paths { lines count_name } {
  upvar $count_name count
  set kept {}
  set i 0
  while { $i < [llength $lines] } {
    set line [lindex $lines $i]
    if { [string trim $line] eq "timing() \{" } {
      set last  [group_end $lines $i]
      set group [lrange $lines $i $last]
      if { $last > 0 && [string match "*_clock_tree_path;*" [join $group]] } {
        incr count
        set i [expr { $last + 1 }]
        continue
      }
    }
    lappend kept $line
    incr i
  }
  return $kept
}

set input_limit $::env(LLR_INPUT_SLEW_LIMIT)
if { ![string is double -strict $input_limit] || $input_limit <= 0 } {
  puts "ABSTRACT VIEWS FAILED: LLR_INPUT_SLEW_LIMIT '$input_limit' is not a slew"
  exit 1
}

set failed 0
set edited [dict create]
foreach lib $::env(LLR_ABSTRACT_LIBS) {
  set handle [open $lib]
  set lines  [split [read $handle] "\n"]
  close $handle

  # Reset pins
  foreach name $::env(LLR_RESET_PINS) {
    set span [pin_span $lines $name]
    if { $span eq {} } {
      puts "FAULT: $lib has no pin $name"
      incr failed
      continue
    }

    # Only checks on the rising edge of the pin are expected: its fall
    # asserts the reset asynchronously.
    lassign $span first last
    set recovery 0
    for { set i $first } { $i <= $last } { incr i } {
      set line [lindex $lines $i]
      if { ![regexp {^(\s*timing_type\s*:\s*)(\w+)(\s*;.*)$} $line -> head type tail] } {
        continue
      }
      if { [dict exists $renames $type] } {
        set type [dict get $renames $type]
        lset lines $i "$head$type$tail"
      }
      if { $type eq "recovery_rising" } {
        incr recovery
      } elseif { $type ne "removal_rising" } {
        puts "FAULT: $lib pin $name has an unexpected $type arc"
        incr failed
      }
    }
    if { $recovery != 1 } {
      puts "FAULT: $lib pin $name has $recovery recovery checks, one expected"
      incr failed
    }
  }

  # Clock tree paths
  if { $::env(LLR_IDEAL_CLOCK_VIEWS) } {
    set dropped 0
    set lines [drop_clock_tree_paths $lines dropped]
    if { $dropped == 0 } {
      puts "FAULT: $lib has no clock tree path to leave out"
      incr failed
    }
    puts "$lib: $dropped clock tree paths left out"
  }

  # Input transition limit
  # write_timing_model gives the inputs no max_transition, so the level
  # above would neither repair nor judge the slew that it drives into
  # them. Each input takes the kit's limit, which the cells behind it carry.
  set limited {}
  set inputs  0
  foreach line $lines {
    lappend limited $line
    if { [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] } {
      lappend limited "${indent}max_transition : $input_limit;"
      incr inputs
    }
  }
  if { $inputs == 0 } {
    puts "FAULT: $lib has no input pin"
    incr failed
  }
  set lines $limited
  puts "$lib: max_transition $input_limit on $inputs input pins and buses"

  dict set edited $lib [join $lines "\n"]
}

# Views are written only when every one of them is as expected
if { $failed } {
  puts "ABSTRACT VIEWS FAILED: $failed fault(s)"
  exit 1
}
dict for {lib text} $edited {
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
}
puts "Recovery checks set on $::env(LLR_RESET_PINS) in [llength $::env(LLR_ABSTRACT_LIBS)] views"

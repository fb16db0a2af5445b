# ----------------------------------------------------------------------
# flow_check_setup.tcl    Fail a placed level on setup, macro or supply faults
# ----------------------------------------------------------------------
# Run by ORFS's 'make run' after placement, so that the flow's libraries,
# corners and results folder are those of the level.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set faults {}
proc fault { text } {
  global faults
  lappend faults $text
  puts "FAULT: $text"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------
# The canonical SDC of the stages has already dropped unmatched names,
# so the source SDC is read on the placed design.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set reading [utl::teeStringEnd]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach line [split $reading "\n"] {
  if { [regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] } {
    fault "SDC: $line"
  }
}

# The first reading, at synthesis, is in the synthesis log
set handle [open $::env(LOG_DIR)/1_synth.log]
set in_sdc 0
foreach line [split [read $handle] "\n"] {
  if { [string match "read_sdc *" $line] } {
    set in_sdc 1
  } elseif { $in_sdc && ![string match {\[*} $line] } {
    set in_sdc 0
  } elseif { $in_sdc && [regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] } {
    fault "SDC at synthesis: $line"
  }
}
close $handle

# ----------------------------------------------------------------------
# Unconstrained endpoints and other setup faults
# ----------------------------------------------------------------------
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_report "\n"] {
  if { [string trim $line] ne "" } {
    puts "check_setup: $line"
  }
}
if { [regexp {[0-9]+ unconstrained endpoint} $setup_report] || [regexp {(?i)warning} $setup_report] } {
  fault "check_setup is not clean (above)"
}

# ----------------------------------------------------------------------
# Macros and hardened blocks
# ----------------------------------------------------------------------
set core [$block getCoreArea]
set die  [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { ![$inst isFixed] } {
    fault "macro $name is not FIXED ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fault "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fault "macro $name is off the manufacturing grid"
  }
  set symmetry [[$inst getMaster] getSymmetryX]
  if { [$inst getOrient] in {MY R180} && ![[$inst getMaster] getSymmetryY] } {
    fault "macro $name is mirrored about Y, which its LEF does not allow"
  }
  if { [$inst getOrient] in {MX R180} && !$symmetry } {
    fault "macro $name is mirrored about X, which its LEF does not allow"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

if { [catch { check_placement -verbose } result] } {
  fault "check_placement: $result"
}

# ----------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------
# Every supply pin of every instance is on a supply net.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supply
      if { $open_supply <= 10 } {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if { $open_supply > 10 } {
  fault "[expr { $open_supply - 10 }] more supply pins are not connected"
}

# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis (PSM-0021); the extraction rules' values stand in.
set tech [[ord::get_db] getTech]
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  if { [$tech findLayer $layer] ne "NULL" } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] } result] } {
    fault "check_power_grid [$net getName]: $result"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if { [llength $faults] } {
  puts "FLOW CHECK FAILED: [llength $faults] fault(s) in $::env(DESIGN_NAME) after placement"
  exit 1
}
puts "FLOW CHECK PASSED: $::env(DESIGN_NAME) after placement"

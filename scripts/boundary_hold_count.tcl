# ----------------------------------------------------------------------
# boundary_hold_count.tcl    Hold buffers between a level's input ports
#                            and the pins that they drive
# ----------------------------------------------------------------------
# Usage: LLR_ODB=DB LLR_PORT_PATTERN=REGEXP openroad -no_init -exit THIS
#
# Follows each input port whose name matches LLR_PORT_PATTERN through
# single-load buffers to the first pin that is no buffer's, and counts
# the buffers on the way that a hold repair made (named hold* by
# repair_timing, eco_hold_* by the ECO). A port whose net fans out is
# counted as reached and followed no further. Prints one summary line;
# fails on a pattern that matches no port.

read_db $::env(LLR_ODB)
set block   [ord::get_db_block]
set pattern $::env(LLR_PORT_PATTERN)
set ports 0
set with  0
set total 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || ![regexp $pattern [$bterm getName]] } {
    continue
  }
  incr ports
  set net  [$bterm getNet]
  set hold 0
  for { set step 0 } { $net ne "NULL" && $step < 16 } { incr step } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst   [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || ![string match BUF* [$master getName]] } {
      break
    }
    if { [regexp {^(hold|eco_hold_)[0-9]} [$inst getName]] } {
      incr hold
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  incr total $hold
  incr with [expr { $hold > 0 }]
}
if { $ports == 0 } {
  puts "BOUNDARY HOLD FAIL: no input port matches $pattern"
  exit 1
}
puts "BOUNDARY HOLD $pattern: $ports input ports, $with with hold buffers, $total hold buffers"

# ----------------------------------------------------------------------
# macros.tcl    Partitions in a row, each bank pair above its partition
# ----------------------------------------------------------------------
# A bank belongs to the partition whose st_ce_0 or st_ce_1 drives its
# ce_in, found through any buffers. Bank 0 is mirrored (MY) and bank 1 is
# not, so both face their pins into the channel at the column's centre,
# where the read-capture registers sit.

source $::env(LLR_FLOW_TCL)/outline_lib.tcl
source $::env(LLR_FLOW_TCL)/scan_lib.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [outline_slice_plan $db $block]

# Partitions, west to east in index order
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "llr_port" } {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]

# Block pin that a bank's ce_in comes from
proc bank_source { bank } {
  set net [[$bank findITerm ce_in] getNet]
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set pin [scan_through_pin [$inst getMaster]]
    if { $pin eq "" } {
      return ""
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

proc place_at { inst x y orient dbu } {
  place_macro -macro_name [$inst getName] -location [list [expr { double($x) / $dbu }] \
    [expr { double($y) / $dbu }]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

dict with plan {
  foreach entry $partitions {
    lassign $entry index inst
    set column_x($index) [expr { $index * $port_width }]
    set column_of([$inst getName]) $index
    place_at $inst $column_x($index) $port_y R0 $dbu
  }

  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(LLR_BANK_MASTER) } {
      continue
    }
    lassign [bank_source $inst] source pin
    if { ![info exists column_of($source)] || ![regexp {^st_ce_([01])$} $pin -> side] } {
      utl::error FLW 942 "bank [$inst getName] is not driven by a partition's st_ce pin"
    }
    set x $column_x($column_of($source))
    if { $side == 0 } {
      place_at $inst $x $bank_y MY $dbu
    } else {
      place_at $inst [expr { $x + $bank_width + $bank_channel }] $bank_y R0 $dbu
    }
    utl::info FLW 943 "bank [$inst getName] over $source, bank $side"
  }
}

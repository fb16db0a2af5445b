# ----------------------------------------------------------------------
# clock_tree.tcl    Core trunk, column drops and MAC clock entry
# ----------------------------------------------------------------------
# The core clock runs from its north pin through a balanced trunk in the
# north strip to one tap above each column's bank channel. Each tap
# drives three branches: a drop to the partition's core_clk pin, the
# column's own registers and clock gates, and the two bank clock pins
# from a driver in the north strip beside them.
# The tree builder then builds only the gated nets and the north branch,
# so it neither buffers the trunk again nor puts banks and partitions on
# a macro tree of its own. clock_balance.tcl pads the clock leaves to the
# partition's flops after the tree.

source $::env(LLR_FLOW_TCL)/cts_pre.tcl
set db     [ord::get_db]
set block  [ord::get_db_block]
set trunk_master  [$db findMaster $::env(LLR_TRUNK_BUFFER)]
set branch_master [$db findMaster $::env(LLR_BRANCH_BUFFER)]
set bank_master   [$db findMaster $::env(LLR_BANK_BUFFER)]
set store_master  [$db findMaster $::env(LLR_STORE_BUFFER)]

# Bands from the placed partitions and banks
set partition_top 0
set bank_bottom   [[$block getDieArea] yMax]
set bank_top      0
set columns       0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getName] eq "llr_port" } {
    set partition_top [expr { max($partition_top, [$box yMax]) }]
    set port_bottom   [$box yMin]
    set width         [$box getDX]
    incr columns
  } elseif { [[$inst getMaster] getName] eq $::env(LLR_BANK_MASTER) } {
    set bank_bottom [expr { min($bank_bottom, [$box yMin]) }]
    set bank_top    [expr { max($bank_top, [$box yMax]) }]
  }
}
set trunk_y   [expr { ($bank_top + [[$block getDieArea] yMax]) / 2 }]
set channel_y [expr { ($partition_top + $bank_bottom) / 2 }]
set south_y   [expr { $port_bottom / 2 }]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------
proc clock_buffer { name master x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net made here is a clock net: the parasitics estimate takes the clock
# wire figures (set_wire_rc -clock) only for nets of type CLOCK, and took
# the signal figures for the trunk and drops while they were SIGNAL nets,
# 32 against 19 ohm/um, which put them 60 ps later than routed (run
# llr_slice_route_3).
proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Buffer input and output pins
proc buffer_pins { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      set input [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }
  return [list $input $output]
}

lassign [buffer_pins $trunk_master] trunk_in trunk_out
lassign [buffer_pins $branch_master] branch_in branch_out

# Buffer that takes its input from net 'from' and drives a new net. The
# net must not share the buffer's name: parasitics written for such nets
# were not read back at sign-off.
proc drive_net { name master from x y } {
  lassign [buffer_pins $master] input output
  set inst [clock_buffer $name $master $x $y]
  [$inst findITerm $input] connect $from
  set net [clock_net ${name}_net]
  [$inst findITerm $output] connect $net
  return $net
}

# Site-aligned spot nearest to (x, y) for a cell 'width' wide, in a row
# that ends below 'top'
proc row_spot { x y width top } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box dx] < $width || [$box yMax] > $top } {
      continue
    }
    set distance [expr { abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x + $width - [$box xMax]) }]
    if { $best eq "" || $distance < $best_distance } {
      set best          $row
      set best_distance $distance
    }
  }
  set box  [$best getBBox]
  set site [[$best getSite] getWidth]
  set x    [expr { min(max($x, [$box xMin]), [$box xMax] - $width) }]
  set x    [expr { [$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site }]
  return [list [expr { min($x, [$box xMax] - $width) }] [$box yMin] [$best getOrient]]
}

# ----------------------------------------------------------------------
# Clock gates spread over several columns
# ----------------------------------------------------------------------
# A gate whose registers lie in several columns would hang on one column's
# branch with a tree across the slice, late and spread beyond what the
# leaf pads can take out. Each other column gets a copy of the gate at the
# centre of its share of registers, with the same enable and test enable,
# so every gated tree stays in its column. Registers in the north strip go
# with their column, because a copy on the north branch would take the
# clock about 280 ps earlier and the enable's setup would lose as much.
proc sink_column { iterm width columns } {
  set x [lindex [pin_centre $iterm] 0]
  return [expr { min($columns - 1, max(0, $x / $width)) }]
}

set core_net [$block findNet core_clk]

foreach iterm [$core_net getITerms] {
  set gate [$iterm getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] || ![$iterm isInputSignal] } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set groups [dict create]
  foreach sink [$gated getITerms] {
    if { [$sink isInputSignal] } {
      dict lappend groups [sink_column $sink $width $columns] $sink
    }
  }
  if { [dict size $groups] < 2 } {
    continue
  }

  set name  [$gate getName]
  set own   [sink_column $iterm $width $columns]

  # A gate in the north strip would keep its own column's registers on
  # the north branch, which leaves the root about 280 ps ahead of the
  # store branches, so that column gets a copy as well. With its registers
  # in the store channel behind twelve pads a leaf, column 4 of the status
  # snapshot was clocked at 580 ps at SS in release run 1.
  if { [lindex [pin_centre $iterm] 1] >= $bank_top } {
    set own -1
  }
  set split {}
  foreach column [lsort -integer [dict keys $groups]] {
    set sinks [dict get $groups $column]
    lappend split "column $column [llength $sinks]"
    if { $column == $own } {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_col$column]
    foreach pin [$gate getITerms] {
      if { [$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] ne "GCLK" } {
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set net [clock_net [$gated getName]_col$column]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [pin_centre $sink] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      $sink disconnect
      $sink connect $net
    }

    # Centre of the registers, kept inside the column and below the north
    # strip so that the copy joins the column's store branch
    set cell_width  [[$copy getMaster] getWidth]
    set cell_height [[$copy getMaster] getHeight]
    set x [expr { $sum_x / [llength $sinks] - $cell_width / 2 }]
    set x [expr { min(max($x, $column * $width), ($column + 1) * $width - 2 * $cell_width) }]
    set y [expr { $sum_y / [llength $sinks] - $cell_height / 2 }]
    lassign [row_spot $x $y $cell_width $bank_top] x y orient
    $copy setOrient $orient
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lassign [pin_centre [$copy findITerm CLK]] x y
    if { [sink_column [$copy findITerm CLK] $width $columns] != $column || $y >= $bank_top } {
      utl::error FLW 954 "copy [$copy getName] of clock gate $name falls outside its column"
    }
  }

  # A gate left without registers of its own column goes
  if { ![dict exists $groups $own] } {
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated
  }
  utl::info FLW 953 "clock gate $name: [expr { [dict size $groups] - [dict exists $groups $own] }] copies,\
    registers by column: [join $split {, }]"
}

# ----------------------------------------------------------------------
# Core clock sinks by column
# ----------------------------------------------------------------------
set north_sinks {}
for { set column 0 } { $column < $columns } { incr column } {
  set port_pin($column)   ""
  set bank_pins($column)  {}
  set store_sinks($column) {}
}

foreach iterm [$core_net getITerms] {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  lassign [pin_centre $iterm] x y
  set column [expr { min($columns - 1, max(0, $x / $width)) }]
  if { [$master getName] eq "llr_port" } {
    regexp {([0-9]+)$} [$inst getName] -> column
    set port_pin($column) $iterm
  } elseif { [$master getName] eq $::env(LLR_BANK_MASTER) } {
    lappend bank_pins($column) $iterm
  } elseif { $y >= $bank_top } {
    lappend north_sinks $iterm
  } else {
    lappend store_sinks($column) $iterm
  }
}

for { set column 0 } { $column < $columns } { incr column } {
  if { $port_pin($column) eq "" || [llength $bank_pins($column)] != 2 } {
    utl::error FLW 950 "column $column: core clock reaches [llength $bank_pins($column)] bank pins and\
      [expr { $port_pin($column) eq "" ? "no" : "one" }] partition pin"
  }
}

foreach iterm [$core_net getITerms] {
  $iterm disconnect
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------
# Each level halves the taps, and the buffer sits at their midpoint, so
# every tap is reached through the same number of stages and wire length.
proc trunk_level { name master from taps y } {
  set xs {}
  foreach tap $taps {
    lappend xs [lindex $tap 1]
  }
  set x   [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set net [drive_net $name $master $from $x $y]
  if { [llength $taps] == 1 } {
    return [list [list [lindex $taps 0 0] $net]]
  }
  set half [expr { [llength $taps] / 2 }]
  return [concat \
    [trunk_level ${name}_0 $master $net [lrange $taps 0 [expr { $half - 1 }]] $y] \
    [trunk_level ${name}_1 $master $net [lrange $taps $half end] $y]]
}

set taps {}
for { set column 0 } { $column < $columns } { incr column } {
  lappend taps [list $column [lindex [pin_centre $port_pin($column)] 0]]
}
set tap_nets [dict create {*}[concat {*}[trunk_level core_clock_trunk $trunk_master $core_net $taps $trunk_y]]]

# ----------------------------------------------------------------------
# Column branches
# ----------------------------------------------------------------------
set register_nets {}
set store_nets    {}
dict for {column tap} $tap_nets {
  lassign [pin_centre $port_pin($column)] x pin_y

  # Drop to the partition, buffered in the store channel
  set net [drive_net core_clock_port_$column $trunk_master $tap $x $channel_y]
  $port_pin($column) connect $net

  # Bank clock pins, fed from the north strip above the pair. The pins sit
  # on the banks' north edge; a driver in the store channel reached them
  # over 88 um of wire, whose delay the placement estimate put at 151 ps
  # and the routed layout at 70 ps (run llr_slice_route_3), so that the
  # banks were clocked 125 ps earlier than the tree step had balanced.
  # Two bank clock pins load it with 50 fF, which a BUFx4 drove at a slew
  # of 131 ps at SS, so it is a larger buffer of its own.
  set net [drive_net core_clock_bank_$column $bank_master $tap $x $trunk_y]
  foreach iterm $bank_pins($column) {
    $iterm connect $net
  }

  # Capture registers and their clock gates, from a driver at their centre.
  # They span the bank channel and the store channel, about 70 um, and a
  # BUFx4 in the store channel drove them at 97 to 156 ps of clock slew at
  # SS, so that each branch was split again (run llr_slice_cts_5).
  set sum_x 0
  set sum_y 0
  foreach iterm $store_sinks($column) {
    lassign [pin_centre $iterm] sink_x sink_y
    set sum_x [expr { $sum_x + $sink_x }]
    set sum_y [expr { $sum_y + $sink_y }]
  }
  set count [llength $store_sinks($column)]
  set net [drive_net core_clock_store_$column $store_master $tap [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  foreach iterm $store_sinks($column) {
    $iterm connect $net
  }
  lappend store_nets [$net getName]
}

# North strip registers, fed from the trunk's root
set root_x [[[lindex [$core_net getBTerms] 0] getBBox] xMin]
set net [drive_net core_clock_north $branch_master $core_net $root_x $trunk_y]
foreach iterm $north_sinks {
  $iterm connect $net
}
lappend register_nets [$net getName]

# ----------------------------------------------------------------------
# MAC clocks
# ----------------------------------------------------------------------
# One buffer in the south strip below each partition's clock pin
foreach term [$block getBTerms] {
  if { ![regexp {^(tx|rx)_clk_([0-9]+)$} [$term getName] -> side column] } {
    continue
  }
  set net  [$term getNet]
  set pins [$net getITerms]
  if { [llength $pins] != 1 } {
    utl::error FLW 951 "[$term getName] reaches [llength $pins] pins, expected the partition's alone"
  }
  set pin [lindex $pins 0]
  lassign [pin_centre $pin] x y
  $pin disconnect
  set entry [drive_net [$term getName]_entry $trunk_master $net $x $south_y]
  $pin connect $entry
}

# ----------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------
# The north branch, the gated nets below every branch, and the APB clock
proc gated_nets { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![string match ICG* [$master getName]] || ![$iterm isInputSignal] } {
      continue
    }
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if { $gated ne "NULL" } {
      lappend found [$gated getName]
    }
  }
  return $found
}

# A store branch drives its clock gates and its three registers without a
# tree of its own. The builder took the gates for macro sinks and put two
# BUFx8 levels ahead of them, about 65 ps at SS, so the capture leaves
# below came up to 27 ps past the column's target before any pad, and a
# late leaf takes no pad (run llr_slice_cts_5).
set tree_nets {}
foreach name $store_nets {
  lappend tree_nets {*}[gated_nets [$block findNet $name]]
}
foreach name [concat $register_nets apb_clk] {
  lappend tree_nets $name {*}[gated_nets [$block findNet $name]]
}
# No long-wire repair: it buffered the trunk's first level again, one
# buffer more on the west side than on the east.
# Leaves of the partition's kind: BUFx8 and BUFx12f, clusters of up to 16
# registers within 60 um. With the builder's defaults the slice's gated
# status and configuration nets had leaves of up to 38 registers over
# 237 um of the store channel (198 ps of clock slew at TT, run
# llr_slice_route_3).
set ::env(CTS_ARGS) [list -sink_clustering_enable -balance_levels \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 16 -sink_clustering_max_diameter 60 \
  -clk_nets [join $tree_nets " "]]
utl::info FLW 952 "core trunk to $columns columns; tree builder on [llength $tree_nets] nets"

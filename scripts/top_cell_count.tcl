# ----------------------------------------------------------------------
# top_cell_count.tcl    Slice's own cells by role
# ----------------------------------------------------------------------
# LLR_CELL_ODBS lists the databases, each of any stage from 1_synth.odb
# on. The table has one column of cells for each, and the areas of the
# last.

proc stop { text } {
  puts "FAIL: $text"
  puts "TOP CELL COUNT FAIL"
  exit 1
}

# ----------------------------------------------------------------------
# Roles
# ----------------------------------------------------------------------
# Groups of the summary, in its order
set groups {
  capture   "Capture registers"
  select    "Read select"
  write     "Write registers"
  clock     "Clock tree"
  hold      "Hold buffers"
  repeater  "Repeaters"
  rest      "Rest"
}

# Group, role key and label, in the order of the table
set roles {
  capture   capture       "Capture registers"
  select    select        "Bank select and read flags"
  select    read_mux      "Read data select"
  write     write         "Write registers"
  clock     clock_buffer  "Clock tree buffers"
  clock     gate_copy     "Clock gate copies"
  hold      hold_flow     "Hold buffers, flow repair"
  hold      hold_eco      "Hold buffers, ECO"
  repeater  repeater      "Repair buffers"
  repeater  port_buffer   "Port buffers"
  rest      clock_gate    "Clock gates of the RTL"
  rest      sync          "Synchronizer stages"
  rest      transfer      "Configuration and status transfer"
  rest      apb           "APB registers"
  rest      timer         "Timer"
  rest      lockup        "Scan lockup latches"
  rest      tie           "Tie cells"
  rest      logic         "Other logic"
}

# Names given by the tree step (clock_tree.tcl, clock_balance.tcl), the
# tree builder and the ECO's leaf split
set clock_names {
  {^core_clock_(trunk(_[01])*|port_[0-9]+|bank_[0-9]+|store_[0-9]+|north)$}
  {^(tx|rx)_clk_[0-9]+_entry$}
  {^clkbuf_}
  {^clkload[0-9]+$}
  {^delaybuf_}
  {_pad_[0-9]+(_next)*$}
  {_split$}
  {^clock_part_[0-9]+$}
  {^clock_slew_copy_[0-9]+$}
}

# Buffers of the resizer's repairs and of the ECO's slew split. Those
# that timing-driven global placement keeps are named place<N>.
set repeater_names {
  {^(wire|max_cap|max_length|load_slew|fanout|split|rebuffer|buffer|place)[0-9]+$}
  {^eco_slew_split_[0-9]+$}
}

proc matches_any { patterns name } {
  foreach pattern $patterns {
    if { [regexp $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc is_buffer { master } {
  regexp {^(BUF|HB|INV|CKINV)} $master
}

# ----------------------------------------------------------------------
# Fan-in cones
# ----------------------------------------------------------------------
# Cells behind a set of input pins, up to registers, blocks and ports.
# Returns the combinational cells and the registers reached.
proc fanin_cone { iterms } {
  set logic   [dict create]
  set reached [dict create]
  set seen    [dict create]
  while { [llength $iterms] > 0 } {
    set iterm  [lindex $iterms end]
    set iterms [lrange $iterms 0 end-1]
    set net    [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        dict set reached $name 1
        continue
      }
      dict set logic $name 1
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend iterms $input
        }
      }
    }
  }
  return [list $logic $reached]
}

# ----------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------
# Synthesis keeps the RTL register name and appends the flop type
# (capture_0[5]$_DFF_P_), and the scan swap keeps the name.
proc role_of { inst } {
  set master [[$inst getMaster] getName]
  set raw    [$inst getName]
  set name   [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $raw] {}]

  if { [regexp {^TIE(HI|LO)} $master] } {
    return tie
  }
  if { [regexp {^ICG} $master] } {
    if { [regexp {\.u_icg$} $name] } {
      return clock_gate
    }
    if { [regexp {\.u_icg_col[0-9]+$} $name] } {
      return gate_copy
    }
    return ""
  }
  if { [regexp {^DLL} $master] } {
    return [expr { [regexp {^scan_lockup_[0-9]+_[0-9]+$} $name] ? "lockup" : "" }]
  }
  if { [is_buffer $master] } {
    if { [regexp {^hold[0-9]+$} $name] } {
      return hold_flow
    }
    if { [regexp {^eco_hold_[0-9]+$} $name] } {
      return hold_eco
    }
    if { [matches_any $::clock_names $name] } {
      return clock_buffer
    }
    if { [regexp {^(input|output)[0-9]+$|^scan_out_buffer_[0-9]+$} $name] } {
      return port_buffer
    }
    if { [matches_any $::repeater_names $name] } {
      return repeater
    }
  }
  if { [[$inst getMaster] isSequential] } {
    if { [regexp {^g_store\[[0-7]\]\.u_capture\.capture_[01]\[[0-9]+\]$} $name] } {
      return capture
    }
    if { [regexp {^g_store\[[0-7]\]\.u_capture\.(read_done_[01]|select_1)$} $name] } {
      return select
    }
    if { [dict exists $::write_registers $raw] } {
      return write
    }
    if { [regexp {\.stage_(first|second)(\[[0-9]+\])?$} $name] } {
      return sync
    }
    if { [regexp {^u_(config|status)_sync\.} $name] } {
      return transfer
    }
    if { [regexp {^u_apb_regs\.} $name] } {
      return apb
    }
    if { [regexp {^u_timer\.} $name] } {
      return timer
    }
    return ""
  }
  if { [regexp {^_[0-9]+_$} $name] } {
    return [expr { [dict exists $::read_mux_logic $raw] ? "read_mux" : "logic" }]
  }
  return ""
}

# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------
if { ![info exists ::env(LLR_CELL_ODBS)] || [llength $::env(LLR_CELL_ODBS)] == 0 } {
  stop "LLR_CELL_ODBS names no database"
}
set stages {}
set faults 0

foreach path $::env(LLR_CELL_ODBS) {
  set stage [file rootname [file tail $path]]
  lappend stages $stage
  if { ![file isfile $path] } {
    stop "no database at $path"
  }
  if { [file size $path] == 0 } {
    stop "$path is empty"
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    stop "$path does not read: $message"
  }
  set chip [$db getChip]
  if { $chip eq "NULL" || [[$chip getBlock] getName] ne "llr_slice" } {
    stop "$path holds no llr_slice block"
  }
  set block [$chip getBlock]
  set dbu   [$block getDbUnitsPerMicron]

  # Read data that the partitions take from the capture stage, and the
  # bank inputs, which a write register of the top would drive
  set read_pins {}
  set bank_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [$master getName] eq "llr_port" && [regexp {^st_rdata\[[0-9]+\]$} $pin] } {
        lappend read_pins $iterm
      } elseif { [regexp {^(addr_in|wd_in|ce_in|we_in)} $pin] } {
        lappend bank_pins $iterm
      }
    }
  }
  if { [llength $read_pins] == 0 || [llength $bank_pins] == 0 } {
    stop "$path: [llength $read_pins] partition st_rdata pins and [llength $bank_pins] bank input pins"
  }
  lassign [fanin_cone $read_pins] ::read_mux_logic -
  lassign [fanin_cone $bank_pins] - ::write_registers

  foreach {group key label} $roles {
    set count($stage,$key) 0
    set area($stage,$key)  0.0
  }
  foreach what {partitions macros taps fill} {
    set apart($stage,$what) 0
  }
  set count($stage,total) 0
  set area($stage,total)  0.0
  set unknown {}

  foreach inst [$block getInsts] {
    set master      [$inst getMaster]
    set master_name [$master getName]
    set cell_area   [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]

    # Partitions, macros, taps and fill are counted apart
    if { [$master isBlock] } {
      incr apart($stage,[expr { $master_name eq "llr_port" ? "partitions" : "macros" }])
      continue
    }
    if { [$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} $master_name] } {
      incr apart($stage,taps)
      continue
    }
    if { [$master getType] in {CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
         || [regexp {^(FILLER|DECAP)} $master_name] } {
      incr apart($stage,fill)
      continue
    }

    set key [role_of $inst]
    if { $key eq "" } {
      lappend unknown "[$inst getName] ($master_name)"
      continue
    }
    foreach role [list $key total] {
      incr count($stage,$role)
      set area($stage,$role) [expr { $area($stage,$role) + $cell_area }]
    }
  }

  if { [llength $unknown] > 0 } {
    foreach line [lrange $unknown 0 19] {
      puts "  unclassified  $line"
    }
    puts "FAIL: $path: cells of no known role: [llength $unknown]"
    incr faults
  } elseif { $count($stage,total) == 0 } {
    puts "FAIL: $path holds no cell of the top's own"
    incr faults
  }
  odb::dbDatabase_destroy $db
}

if { $faults > 0 } {
  puts "TOP CELL COUNT FAIL"
  exit 1
}

# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
set last [lindex $stages end]
foreach {group key label} $roles {
  foreach stage $stages {
    if { ![info exists count($stage,group_$group)] } {
      set count($stage,group_$group) 0
      set area($stage,group_$group)  0.0
    }
    incr count($stage,group_$group) $count($stage,$key)
    set area($stage,group_$group) [expr { $area($stage,group_$group) + $area($stage,$key) }]
  }
}

proc table_row { label key } {
  upvar count count area area
  set line [format "%-36s" $label]
  foreach stage $::stages {
    append line [format " %14d" $count($stage,$key)]
  }
  puts "$line [format %14.1f $area($::last,$key)]"
}

proc table_header { title } {
  set line [format "%-36s" $title]
  foreach stage $::stages {
    append line [format " %14s" $stage]
  }
  puts "$line [format %14s "um2 $::last"]"
}

puts "Own cells of llr_slice: [join $::env(LLR_CELL_ODBS) {, }]"
puts ""
table_header Role
foreach {group key label} $roles {
  table_row $label $key
}
table_row Total total

puts ""
table_header Group
foreach {group label} $groups {
  table_row $label group_$group
}
table_row Total total

puts ""
foreach {what label} {partitions Partitions macros "Store macros" taps "Tap cells" fill "Fill and decap cells"} {
  set line [format "%-36s" $label]
  foreach stage $stages {
    append line [format " %14d" $apart($stage,$what)]
  }
  puts $line
}
puts "TOP CELL COUNT DONE"

# ----------------------------------------------------------------------
# handoff_stacked.tcl    Slice layout timed on chosen partition views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_trial_lib.tcl]

set odb      [env_value LLR_STACKED_ODB]
set libs     [env_value LLR_STACKED_LIBS]
set port_view [env_value LLR_STACKED_PORT_VIEW]
set spef     [env_value LLR_STACKED_SPEF]
set sdc      [env_value LLR_STACKED_SDC]
set out      [env_value LLR_TRIAL_OUT]
set tag      [env_value LLR_TRIAL_TAG]
need_files $odb {*}$libs $port_view $spef $sdc
file mkdir $out

# ======================================================================
# Libraries and layout
# ======================================================================

foreach lib $libs {
  read_liberty $lib
}
read_liberty $port_view
read_db $odb

# Scan outputs
# A net named as a scan_out port must be that port's own net. Another net
# of that name is written into the netlist as the port, which joins the
# port to the buffer that it feeds and closes a loop.
set block [ord::get_db_block]
set scan_outs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match "scan_out*" $name] } {
    continue
  }
  incr scan_outs
  set net   [$bterm getNet]
  set named [$block findNet $name]
  set pins  {}
  if { $named ne "NULL" } {
    foreach iterm [$named getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts [format "PORT %s on net %s; net named %s: %s" $name [$net getName] $name \
      [expr { $named eq "NULL" ? "-" : [join $pins " "] }]]
  if { $named ne "NULL" && $named ne $net } {
    stop "a net other than the port's own is named $name"
  }
}
if { $scan_outs == 0 } {
  stop "no scan_out port in $odb"
}

# Ports that reach no cell
set idle_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] == 0 } {
    lappend idle_ports [$bterm getName]
  }
}

# ======================================================================
# Parasitics and constraints
# ======================================================================

# A driver without parasitics is allowed only where its net has no load:
# the clock tree's dummy loads and the unread APB write-data bits.
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers} $name] } {
    continue
  }
  if { [string first "/" $name] >= 0 } {
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      stop "unannotated driver $name is not in the layout"
    }
    set net [$iterm getNet]
    set others [expr { $net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
  } else {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
      stop "unannotated driver $name is not in the layout"
    }
    set net [$bterm getNet]
    set others [expr { $net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
  }
  if { $others > 0 } {
    stop "unannotated driver $name has loads"
  }
  incr unannotated
}
if { ![regexp {Found 0 partially unannotated drivers} $annotation] } {
  stop "the SPEF leaves drivers partly unannotated"
}
puts "Parasitics: $unannotated unannotated drivers, none with a load"

puts "SDC READ $sdc"
read_sdc $sdc
puts "SDC DONE"

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# ======================================================================
# Ports, hold paths and resets
# ======================================================================

write_port_slacks $out/${tag}_ports.tsv $idle_ports
write_worst_paths $out/${tag}_hold_paths.tsv min 200
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
report_checks -path_delay min -to [get_property $worst endpoint] -digits 2

# Hold behind the partitions' outputs, into the slice's own registers
set blocks [get_cells [env_value LLR_STACKED_BLOCKS]]
write_worst_paths $out/${tag}_hold_blocks.tsv min 5000 -from $blocks -to [all_registers -data_pins]
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -from $blocks \
    -to [all_registers -data_pins]] 0]
report_checks -path_delay min -from $blocks -to [get_property $worst endpoint] -digits 2

if { [info exists ::env(LLR_TRIAL_RESETS)] && $::env(LLR_TRIAL_RESETS) ne "" } {
  write_reset_checks $out/${tag}_resets.tsv $::env(LLR_TRIAL_RESETS)
}

puts "TRIAL DONE $tag"

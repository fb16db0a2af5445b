# ----------------------------------------------------------------------
# port_repair.tcl    Buffers on the scan outputs and the test mode net
# ----------------------------------------------------------------------
# Scan stitching takes each scan_out port from its tie after port
# buffering, so a chain that ends on a flop drives its port directly.
# test_mode is a constant in the flow's SDC, so repair leaves its wire
# unbuffered across the slice (1.07 ns of slew at SS).

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(LLR_PORT_BUFFER)]

# Scan outputs driven by logic get a buffer at the port
foreach bterm [$block getBTerms] {
  if { ![string match "scan_out*" [$bterm getName]] } {
    continue
  }
  set net    [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || ([string match "BUF*" [[[$driver getInst] getMaster] getName]]
                         && [llength [$net getITerms]] == 1) } {
    continue
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> bit
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$bit]
  set box    [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr { max([$box yMin] - 2000, 0) }]
  $buffer setPlacementStatus PLACED

  # The port keeps its net and the chain's pins move to a new one. Moved
  # to a new net itself, the port left its name on the chain's net, and
  # the written netlist then joined the buffer's output to its input
  # (scan_out[6] and [7] of the release run's slice).
  set chain_net [odb::dbNet_create $block scan_out_chain_$bit]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
}

# The test mode net is repaired with its case analysis lifted
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

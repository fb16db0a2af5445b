# ----------------------------------------------------------------------
# llr_port.shift.sdc    Port partition, scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

# The tester drives one 100 MHz waveform onto every clock port. Each port
# gets a clock of its own so that each interface counts from the mean arrival
# of its own tree. They are timed together, with no clock groups, so chain
# hops between domains are timed as synchronous.
create_clock -name scan_clk    -period 10000 [get_ports core_clk]
create_clock -name scan_clk_tx -period 10000 [get_ports tx_clk]
create_clock -name scan_clk_rx -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold    8 [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ======================================================================
# Mode
# ======================================================================

# Scan enable is high through the shift
set_case_analysis 1 [get_ports scan_en]

# Test mode is high through the shift
set_case_analysis 1 [get_ports test_mode]

# ======================================================================
# Port drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Core stream, up to the north strip
set_load 20 [get_ports {sw_ready sw_credit_* sw_nak_*}]

# Store banks, two macro pins and the channel wire
set_load 20 [get_ports {st_addr_* st_ce_* st_we_* st_wdata*}]

# Status, to a repeater in the store channel
set_load 10 [get_ports stat_*]

# MAC transmit, to the south strip
set_load  5 [get_ports {mac_tx_valid mac_tx_data* mac_tx_sop mac_tx_eop mac_tx_bytes* mac_tx_error mac_tx_seq* mac_tx_first_seq* mac_tx_restart}]

# Scan
set_load  5 [get_ports scan_out*]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl

set core [at_mean_arrival scan_clk]
set tx   [at_mean_arrival scan_clk_tx]
set rx   [at_mean_arrival scan_clk_rx]

# ----------------------------------------------------------------------
# scan_clk: scan chains
# ----------------------------------------------------------------------

# Every chain starts and ends on a core_clk register
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]

set_input_delay  {*}$core -max 4000 $scan_in
set_input_delay  {*}$core -min    0 $scan_in
set_output_delay {*}$core -max 4000 $scan_out
set_output_delay {*}$core -min    0 $scan_out

# The core inputs from the slice (st_, cfg_, timer_tick) are launched
# by registers: the slice's store capture and configuration registers, and
# past the slice's ports the switch core's. The least clock-to-output of
# such a register at FF is 26 ps (DFFHQNx1, LVT, lightest load), 25 ps
# under the early derate, so 20 ps of it is budgeted here as the inputs'
# minimum delay. The slice meets it against the partition's timing views,
# and flat timing checks the whole path.

# ----------------------------------------------------------------------
# scan_clk: core stream
# ----------------------------------------------------------------------

set sw_in  [get_ports {sw_valid sw_data* sw_sop sw_eop sw_bytes*}]
set sw_out [get_ports {sw_ready sw_credit_* sw_nak_*}]

# As in func: the slice's 450 ps plus 180 ps for its port buffer and the
# wire past the banks. Hold is repaired here, next to the capture
# registers, from the slice's least delay to the pin.
set_input_delay  {*}$core -max 630 $sw_in
set_input_delay  {*}$core -min   0 $sw_in
# Outputs take the same route back to the slice port as the inputs
set_output_delay {*}$core -max 650 $sw_out
set_output_delay {*}$core -min   0 $sw_out

# ----------------------------------------------------------------------
# scan_clk: store banks
# ----------------------------------------------------------------------

set st_out [get_ports {st_addr_* st_ce_* st_we_* st_wdata*}]
set st_in  [get_ports st_rdata*]

set_output_delay {*}$core -max 300 $st_out
set_output_delay {*}$core -min -30 $st_out
set_input_delay  {*}$core -max 250 $st_in
set_input_delay  {*}$core -min  20 $st_in

# ----------------------------------------------------------------------
# scan_clk: configuration, timer and status
# ----------------------------------------------------------------------

set cfg_in   [get_ports {cfg_* timer_tick}]
set stat_out [get_ports stat_*]

set_input_delay  {*}$core -max 500 $cfg_in
set_input_delay  {*}$core -min  20 $cfg_in
set_output_delay {*}$core -max 500 $stat_out
set_output_delay {*}$core -min   0 $stat_out

# ----------------------------------------------------------------------
# scan_clk_tx: MAC transmit
# ----------------------------------------------------------------------

set mac_tx_in  [get_ports mac_tx_ready]
set mac_tx_out [get_ports {mac_tx_valid mac_tx_data* mac_tx_sop mac_tx_eop mac_tx_bytes* mac_tx_error mac_tx_seq* mac_tx_first_seq* mac_tx_restart}]

set_input_delay  {*}$tx -max 616 $mac_tx_in
# The slice counts its MAC budgets from the port edge and this level from
# its registers, about 115 ps later at FF with the slice's clock buffer, so
# the minimum is the slice's least delay to the pin less that insertion. Hold delay then goes next to
# the skid registers here, not onto the slice's setup path.
set_input_delay  {*}$tx -min -110 $mac_tx_in
# The slice's 640 ps counts from the port edge, this level's from its
# registers' mean arrival, about 155 ps later at SS: 640 + 25 ps of strip
# path + 155 ps, rounded up.
set_output_delay {*}$tx -max 820 $mac_tx_out
set_output_delay {*}$tx -min   0 $mac_tx_out

# ----------------------------------------------------------------------
# scan_clk_rx: MAC receive
# ----------------------------------------------------------------------

set mac_rx_in [get_ports mac_rx_*]

set_input_delay {*}$rx -max 552 $mac_rx_in
# As mac_tx_ready: the slice's least delay less this level's insertion
set_input_delay {*}$rx -min -110 $mac_rx_in

# ======================================================================
# Asynchronous inputs
# ======================================================================

# Resets assert asynchronously and, with test_mode high, bypass their
# synchronizers. In shift every clock runs at the 100 MHz shift rate and
# the tester changes a reset only between shifts, so each is bounded to
# one shift period, and hold is left to the synchronizer. One core period
# here left the slice's reset port and the partition's bypass 158 ps
# short in flat timing, though each level met its own bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {tx_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n}]

# ======================================================================
# Clock crossings
# ======================================================================

# Functional D pins of the registers clocked by one clock
proc functional_d_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend pins $pin
        }
    }
    return $pins
}

set core_d [functional_d_pins scan_clk]
set tx_d   [functional_d_pins scan_clk_tx]
set rx_d   [functional_d_pins scan_clk_rx]

# The functional crossings keep their bound in shift, because a scan flop
# captures SI and not D while scan_en is 1. They are cut at the D pins only, so
# that chain hops, which end on SI, keep their setup and hold checks. Transmit
# FIFO pointers, words and reset levels between scan_clk and scan_clk_tx.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to $tx_d
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk_tx] -to $core_d
set_false_path -hold -from [get_clocks scan_clk] -to $tx_d
set_false_path -hold -from [get_clocks scan_clk_tx] -to $core_d

# Receive control FIFO pointers, words and reset levels, cut as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to $rx_d
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk_rx] -to $core_d
set_false_path -hold -from [get_clocks scan_clk] -to $rx_d
set_false_path -hold -from [get_clocks scan_clk_rx] -to $core_d

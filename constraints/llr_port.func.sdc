# ----------------------------------------------------------------------
# llr_port.func.sdc    Port partition, functional mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name tx_clk   -period 1280 [get_ports tx_clk]
create_clock -name rx_clk   -period 1280 [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold   8 [get_clocks {tx_clk rx_clk}]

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

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Test mode is low in functional mode
set_case_analysis 0 [get_ports test_mode]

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

set core [at_mean_arrival core_clk]
set tx   [at_mean_arrival tx_clk]
set rx   [at_mean_arrival rx_clk]

# ----------------------------------------------------------------------
# core_clk: scan chains
# ----------------------------------------------------------------------

# Every chain starts and ends on a core_clk register, so these ports are timed
# against core_clk. Hops into and out of the MAC domains inside the partition
# fall under the crossing exceptions below.
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]

set_input_delay  {*}$core -max 400 $scan_in
set_input_delay  {*}$core -min   0 $scan_in
set_output_delay {*}$core -max 400 $scan_out
set_output_delay {*}$core -min   0 $scan_out

# The core inputs from the slice (st_, cfg_, timer_tick) are launched
# by registers: the slice's store capture and configuration registers, and
# past the slice's ports the switch core's. The least clock-to-output of
# such a register at FF is 26 ps (DFFHQNx1, LVT, lightest load), 25 ps
# under the early derate, so 20 ps of it is budgeted here as the inputs'
# minimum delay. The slice meets it against the partition's timing views,
# and flat timing checks the whole path.

# ----------------------------------------------------------------------
# core_clk: core stream
# ----------------------------------------------------------------------

set sw_in  [get_ports {sw_valid sw_data* sw_sop sw_eop sw_bytes*}]
set sw_out [get_ports {sw_ready sw_credit_* sw_nak_*}]

# The slice's 450 ps plus 180 ps for its port buffer and the wire past the
# banks. Run llr_slice_route_4 read 126 ps of it at SS; in release run 1
# flat timing read the path from sw_valid_0 into u_port_0's replay state
# 19.3 ps short against the 150 ps budgeted then, so 30 ps were added.
# Hold is repaired here, next to the capture registers, from the slice's
# least delay to the pin. In run llr_port_route_3 this took 1,320 buffers
# in the north-west corner, which the slice had otherwise put on its own
# setup path.
set_input_delay  {*}$core -max 630 $sw_in
set_input_delay  {*}$core -min   0 $sw_in
# Outputs take the same route back to the slice port as the inputs
set_output_delay {*}$core -max 650 $sw_out
set_output_delay {*}$core -min   0 $sw_out

# ----------------------------------------------------------------------
# core_clk: store banks
# ----------------------------------------------------------------------

set st_out [get_ports {st_addr_* st_ce_* st_we_* st_wdata*}]
set st_in  [get_ports st_rdata*]

set_output_delay {*}$core -max 300 $st_out
set_output_delay {*}$core -min -30 $st_out
set_input_delay  {*}$core -max 250 $st_in
set_input_delay  {*}$core -min  20 $st_in

# ----------------------------------------------------------------------
# core_clk: configuration, timer and status
# ----------------------------------------------------------------------

set cfg_in   [get_ports {cfg_* timer_tick}]
set stat_out [get_ports stat_*]

set_input_delay  {*}$core -max 500 $cfg_in
set_input_delay  {*}$core -min  20 $cfg_in
set_output_delay {*}$core -max 500 $stat_out
set_output_delay {*}$core -min   0 $stat_out

# ----------------------------------------------------------------------
# tx_clk: MAC transmit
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
# rx_clk: MAC receive
# ----------------------------------------------------------------------

set mac_rx_in [get_ports mac_rx_*]

set_input_delay {*}$rx -max 552 $mac_rx_in
# As mac_tx_ready: the slice's least delay less this level's insertion
set_input_delay {*}$rx -min -110 $mac_rx_in

# ======================================================================
# Asynchronous inputs
# ======================================================================

# Resets assert asynchronously and release through llr_reset_sync. Each is
# bounded to one period of its own clock, and hold is left to the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1280 -ignore_clock_latency -from [get_ports {tx_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n rx_rst_n}]

# ======================================================================
# Clock crossings
# ======================================================================

# Transmit FIFO and its reset handshake. Gray pointers and reset levels pass
# two-stage synchronizers, and the FIFO words are read only after the pointer
# that covers them. The bound of one core period keeps pointer bits within one
# capture period of each other. Hold means nothing behind a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]

# Receive control FIFO and its reset handshake, bounded as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# No function passes between tx_clk and rx_clk. Scan chains do, through a
# lockup latch, and the SI check stays in force while scan_en is 0, so the hop
# is bounded to one MAC period. The chains take the smaller MAC domain first,
# so they pass from rx_clk to tx_clk only, and no path runs the other way.
set_max_delay 1280 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]

# ----------------------------------------------------------------------
# llr_slice.func.sdc    Slice top, functional mode
# ----------------------------------------------------------------------

set ports {0 1 2 3 4 5 6 7}

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period  1000 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
foreach port $ports {
    create_clock -name tx_clk_$port -period 1280 [get_ports tx_clk_$port]
    create_clock -name rx_clk_$port -period 1280 [get_ports rx_clk_$port]
}

set_clock_uncertainty -setup  30 [get_clocks core_clk]
set_clock_uncertainty -hold    8 [get_clocks core_clk]
set_clock_uncertainty -setup  40 [get_clocks {tx_clk_* rx_clk_*}]
set_clock_uncertainty -hold    8 [get_clocks {tx_clk_* rx_clk_*}]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold    8 [get_clocks apb_clk]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The store macros have only a typical view, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x256]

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
set_load 10 [all_outputs]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl

set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------
# core_clk: scan chains
# ----------------------------------------------------------------------

# Every chain starts and ends on a core_clk register, in each partition and at
# the top, so these ports and the hops between partitions are timed against
# core_clk.
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]

set_input_delay  {*}$core -max 400 $scan_in
set_input_delay  {*}$core -min   0 $scan_in
set_output_delay {*}$core -max 400 $scan_out
set_output_delay {*}$core -min   0 $scan_out

# ----------------------------------------------------------------------
# core_clk: core stream of each port
# ----------------------------------------------------------------------

foreach port $ports {
    set sw_in  [get_ports "sw_valid_$port sw_data_${port}* sw_sop_$port sw_eop_$port sw_bytes_${port}*"]
    set sw_out [get_ports "sw_ready_$port sw_credit_valid_$port sw_credit_words_${port}* sw_nak_valid_$port sw_nak_seq_${port}*"]

    set_input_delay  {*}$core -max 450 $sw_in
    set_input_delay  {*}$core -min   0 $sw_in
    set_output_delay {*}$core -max 500 $sw_out
    set_output_delay {*}$core -min   0 $sw_out
}

# ----------------------------------------------------------------------
# tx_clk_P: MAC transmit of each port
# ----------------------------------------------------------------------

foreach port $ports {
    set tx [at_mean_arrival tx_clk_$port]
    set mac_tx_in  [get_ports mac_tx_ready_$port]
    set mac_tx_out [get_ports "mac_tx_valid_$port mac_tx_data_${port}* mac_tx_sop_$port mac_tx_eop_$port mac_tx_bytes_${port}* mac_tx_error_$port mac_tx_seq_${port}* mac_tx_first_seq_${port}* mac_tx_restart_$port"]

    set_input_delay  {*}$tx -max 576 $mac_tx_in
    set_input_delay  {*}$tx -min   0 $mac_tx_in
    set_output_delay {*}$tx -max 640 $mac_tx_out
    set_output_delay {*}$tx -min   0 $mac_tx_out
}

# ----------------------------------------------------------------------
# rx_clk_P: MAC receive of each port
# ----------------------------------------------------------------------

foreach port $ports {
    set rx [at_mean_arrival rx_clk_$port]
    set mac_rx_in [get_ports "mac_rx_valid_$port mac_rx_nak_$port mac_rx_restart_$port mac_rx_seq_${port}*"]

    set_input_delay {*}$rx -max 512 $mac_rx_in
    set_input_delay {*}$rx -min   0 $mac_rx_in
}

# ----------------------------------------------------------------------
# apb_clk: register block
# ----------------------------------------------------------------------

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb -max 4500 $apb_in
set_input_delay  {*}$apb -min    0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min    0 $apb_out

# ======================================================================
# Asynchronous inputs
# ======================================================================

# Resets assert asynchronously and release through llr_reset_sync, at the top
# and in each partition. Each is bounded to one period of its own clock, and
# hold is left to the synchronizer.
set_max_delay  1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay  1280 -ignore_clock_latency -from [get_ports {tx_rst_n_* rx_rst_n_*}]
set_false_path -hold -from [get_ports {tx_rst_n_* rx_rst_n_*}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# ======================================================================
# Clock crossings
# ======================================================================

# Configuration and status transfers between the register block and the core
# domain, and their reset handshake. Handshake toggles and reset levels pass
# two-stage synchronizers, and the held words are taken only after the toggle
# that covers them. The bound of one core period keeps the held word settled
# before the toggle is seen. Hold means nothing behind a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

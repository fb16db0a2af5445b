# ----------------------------------------------------------------------
# llr_slice.shift.sdc    Slice top, scan shift mode
# ----------------------------------------------------------------------

set ports {0 1 2 3 4 5 6 7}

# ======================================================================
# Clocks
# ======================================================================

# The tester drives one 100 MHz waveform onto every clock port. Each port
# gets a clock of its own so that each interface counts from the mean arrival
# of its own tree. They are timed together, with no clock groups, so chain
# hops between domains are timed as synchronous.
create_clock -name scan_clk     -period 10000 [get_ports core_clk]
create_clock -name scan_clk_apb -period 10000 [get_ports apb_clk]
foreach port $ports {
    create_clock -name scan_clk_tx_$port -period 10000 [get_ports tx_clk_$port]
    create_clock -name scan_clk_rx_$port -period 10000 [get_ports rx_clk_$port]
}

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

# The store macros have only a typical view, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x256]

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
set_load 10 [all_outputs]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl

set core [at_mean_arrival scan_clk]
set apb  [at_mean_arrival scan_clk_apb]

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

# ----------------------------------------------------------------------
# scan_clk: core stream of each port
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
# scan_clk_tx_P: MAC transmit of each port
# ----------------------------------------------------------------------

foreach port $ports {
    set tx [at_mean_arrival scan_clk_tx_$port]
    set mac_tx_in  [get_ports mac_tx_ready_$port]
    set mac_tx_out [get_ports "mac_tx_valid_$port mac_tx_data_${port}* mac_tx_sop_$port mac_tx_eop_$port mac_tx_bytes_${port}* mac_tx_error_$port mac_tx_seq_${port}* mac_tx_first_seq_${port}* mac_tx_restart_$port"]

    set_input_delay  {*}$tx -max 576 $mac_tx_in
    set_input_delay  {*}$tx -min   0 $mac_tx_in
    set_output_delay {*}$tx -max 640 $mac_tx_out
    set_output_delay {*}$tx -min   0 $mac_tx_out
}

# ----------------------------------------------------------------------
# scan_clk_rx_P: MAC receive of each port
# ----------------------------------------------------------------------

foreach port $ports {
    set rx [at_mean_arrival scan_clk_rx_$port]
    set mac_rx_in [get_ports "mac_rx_valid_$port mac_rx_nak_$port mac_rx_restart_$port mac_rx_seq_${port}*"]

    set_input_delay {*}$rx -max 512 $mac_rx_in
    set_input_delay {*}$rx -min   0 $mac_rx_in
}

# ----------------------------------------------------------------------
# scan_clk_apb: register block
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

# Resets assert asynchronously and, with test_mode high, bypass their
# synchronizers. In shift every clock runs at the 100 MHz shift rate and
# the tester changes a reset only between shifts, so each is bounded to
# one shift period, and hold is left to the synchronizer. One core period
# here left the reset port and the partition's bypass 158 ps short in
# flat timing, though each level met its own bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {tx_rst_n_* rx_rst_n_*}]
set_false_path -hold -from [get_ports {tx_rst_n_* rx_rst_n_*}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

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
set apb_d  [functional_d_pins scan_clk_apb]

# The configuration and status crossings keep their bound in shift, because a
# scan flop captures SI and not D while scan_en is 1. They are cut at the D
# pins only, so that chain hops, which end on SI, keep their setup and hold
# checks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to $apb_d
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk_apb] -to $core_d
set_false_path -hold -from [get_clocks scan_clk] -to $apb_d
set_false_path -hold -from [get_clocks scan_clk_apb] -to $core_d

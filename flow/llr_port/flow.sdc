# ----------------------------------------------------------------------
# flow.sdc    Flow constraints of llr_port, scan enable left free
# ----------------------------------------------------------------------
# The functional SDC holds scan_en and test_mode at 0. The flow frees
# scan_en again, so that the shift paths (SI, SE and the lockups) are
# timed and get hold repair along with the functional ones. test_mode
# stays at 0: it is set before any clock runs, and timed from a clock it
# would put the reset bypass under the crossing bounds of every domain.
# Sign-off times each mode on its own SDC.

source $::env(LLR_FUNC_SDC)

# Scan enable
unset_case_analysis [get_ports scan_en]

set_input_delay {*}[at_mean_arrival core_clk] -max 500 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min   0 [get_ports scan_en]

# Scan enable changes only between modes, with the clocks stopped or at the
# 100 MHz shift rate, so its fan-out is given half a shift period. The
# bound from the port is more specific than the crossing bounds between
# clocks, which would otherwise hold the enable of the MAC-clock flops to
# one core period. Hold keeps the default check.
set_max_delay 5000 -from [get_ports scan_en]

# MAC transmit outputs, flow margin
# In release run 1 the repair after global routing left the worst
# mac_tx_data path at +1.6 ps on the global-route estimate, and the same
# path read -21.4 ps on the routed base's extraction (the select net of
# the transmit word, fanout 32 behind a BUFx3). The flow therefore times
# these outputs 25 ps tighter than their budget. Sign-off times the
# budget itself.
set_output_delay {*}[at_mean_arrival tx_clk] -max [expr { 820 + 25 }] \
  [get_ports {mac_tx_valid mac_tx_data* mac_tx_sop mac_tx_eop mac_tx_bytes* mac_tx_error mac_tx_seq* mac_tx_first_seq* mac_tx_restart}]

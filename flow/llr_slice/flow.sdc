# ----------------------------------------------------------------------
# flow.sdc    Flow constraints of llr_slice, scan enable left free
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
# 100 MHz shift rate, so its fan-out is given ten periods for setup. The
# hold multicycle counts capture periods (-end), as the setup one does, and
# puts the hold check back on the launch edge, so that shift-path hold is
# still repaired on the MAC clocks too.
set_multicycle_path 10 -setup      -from [get_ports scan_en]
set_multicycle_path  9 -hold  -end -from [get_ports scan_en]

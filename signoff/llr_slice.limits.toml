# ----------------------------------------------------------------------
# llr_slice.limits.toml   Slice top sign-off limits
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_clk_*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mac_tx_*"
modes = ["func"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "mac_rx_*"
modes = ["func"]
input_ns = [0.0, 0.512]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_replay_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_replay_tx_words_per_cycle"
min = 1.0

# Slice outline at window depth 32: 611.712 x 228.960 um, channels at most 10 um
[[goal]]
figure = "die_area_um2"
max = 140058

# ----------------------------------------------------------------------
# llr_port.limits.toml    Port partition sign-off limits
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "bench_replay_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_replay_tx_words_per_cycle"
min = 1.0

# Partition outline at window depth 32: 76.464 x 123.120 um at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 9415

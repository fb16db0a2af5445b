# ----------------------------------------------------------------------
# llr_port.toml    Port partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/llr_port.limits.toml"
design  = "designs/llr_port.json"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/llr_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llr_port.shift.sdc"]

# ======================================================================
# Port budgets
# ======================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "sw_*"
input_ns  = [0.0, 0.63]
output_ns = [0.0, 0.65]
load_ff   = 20

[[timing.port]]
name      = "st_*"
input_ns  = [0.02, 0.25]
output_ns = [-0.03, 0.30]
load_ff   = 20

[[timing.port]]
name     = "cfg_*"
input_ns = [0.02, 0.5]

[[timing.port]]
name     = "timer_tick"
input_ns = [0.02, 0.5]

[[timing.port]]
name      = "stat_*"
output_ns = [0.0, 0.5]
load_ff   = 10

[[timing.port]]
name      = "mac_tx_*"
input_ns  = [0.0, 0.616]
output_ns = [0.0, 0.82]

[[timing.port]]
name     = "mac_rx_*"
input_ns = [0.0, 0.552]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow, after synthesis"

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["*wr_gray_q*", "*rd_gray_q*"]
reason = "Gray-coded FIFO pointers, each into a two-stage llr_sync of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["*wr_request_q*", "*rd_request_q*", "*rd_ack_q*"]
reason = "four-phase flush handshake of each FIFO, each flag into a two-stage llr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.g_row[*].row_data", "u_rx_fifo.g_row[*].row_data"]
to     = ["u_tx_fifo.rd_data_q", "u_rx_fifo.rd_data_q"]
reason = "FIFO words are read only behind the synchronized write pointer that covers them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_window.restart_request"]
reason = "restart request, held until the peer confirms it or it is repeated, into a two-stage llr_sync of tx_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_window.restart_count*"]
to     = ["restart_shown_count*"]
reason = "the count changes only on the core edge that raises the request, and is loaded once u_restart_sync shows the rise"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_reset.stage_second"]
reason = "the transmit end's synchronized reset, into a two-stage llr_sync of core_clk that clears the restart count"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "tx_rst_n", "rx_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into its own llr_reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "tx_rst_n", "rx_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester holds each reset port directly"

# ======================================================================
# Coverage
# ======================================================================

[[coverage.exclude]]
module = "llr_reset_sync"
text   = ["test_mode ? rst_n_in : stage_second"]
reason = "the test_mode arm hands the reset port straight to the scan tester, and test_mode is a test pin held at 0 in every functional run"

# ======================================================================
# Files written by the flow
# ======================================================================

[files]
synth = "build/flow/llr_port/results/asap7/llr_port/base/1_2_yosys.v"
odb   = "build/flow/llr_port/results/asap7/llr_port/base/6_final.odb"
gds   = "build/flow/llr_port/results/asap7/llr_port/base/6_final.gds"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches DLLx1 of the scan chains, one at each change of clock domain"


# ----------------------------------------------------------------------
# llr_slice.toml    Slice top sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/llr_slice.limits.toml", "signoff/llr_slice.bumps.toml"]
design  = "design.json"

# The partition's views: its hand-off views, or views of its placement
# for the early check of the synthesized slice
[vars]
port_views = "build/handoff/llr_port"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/llr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/llr_slice.shift.sdc"]

# ======================================================================
# Port budgets
# ======================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

[[timing.port]]
name      = "sw_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "mac_tx_*"
modes     = ["shift"]
input_ns  = [0.0, 0.576]
output_ns = [0.0, 0.64]

[[timing.port]]
name     = "mac_rx_*"
modes    = ["shift"]
input_ns = [0.0, 0.512]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name = "llr_port"
lef  = "$port_views/llr_port.lef"
gds  = "build/flow/llr_port/results/asap7/llr_port/base/6_final.gds"
lib  = { slow = "$port_views/llr_port_slow.lib", typical = "$port_views/llr_port_typical.lib", fast = "$port_views/llr_port_fast.lib" }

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
from   = ["u_config_sync.request_q", "u_config_sync.ack_q", "u_config_sync.core_wants_q",
          "u_status_sync.request_q", "u_status_sync.ack_q"]
reason = "four-phase handshake flags of the configuration and status transfers, each into a two-stage llr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.config_hold*", "u_status_sync.snapshot*"]
reason = "the held word is loaded only after the synchronized request that covers it, and stays unchanged until the acknowledge returns"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "tx_rst_n_*", "rx_rst_n_*"]
to     = ["u_port_*"]
reason = "each partition takes its reset ports into its own llr_reset_sync, judged at the partition's level"

[[crossing]]
scheme = "synchroniser"
from   = ["*reset_sync*stage_second*"]
reason = "each transfer end takes the other domain's synchronized reset through a two-stage llr_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into its own llr_reset_sync at the top"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n", "tx_rst_n_*", "rx_rst_n_*"]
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
synth = "build/flow/llr_slice/results/asap7/llr_slice/base/1_2_yosys.v"
odb   = "build/flow/llr_slice/results/asap7/llr_slice/base/6_final.odb"
gds   = "build/flow/llr_slice/results/asap7/llr_slice/base/6_final.gds"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches DLLx1 of the scan chains, one at each change of clock domain"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "only the ID register reaches read-data bits 16 to 31, and these bits are 0 in its value 0x4C4C5231, so they read as 0 at every address (interface specification, section 6)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register is at most 16 bits wide and takes its value from write-data bits 0 to 15, so bits 16 to 31 are not stored (interface specification, section 6)"


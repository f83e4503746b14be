# ------------------------------------------------------------------------------
# coronet_ce.toml  Sign-off configuration of the implementation
# ------------------------------------------------------------------------------

include = "signoff/coronet_ce.limits.toml"
design  = "design.json"
patience = 4

# The stage judged: 6_final, or an earlier database while routing is open
# (signoff run ... -D stage=5_1_grt)
[vars]
stage = "6_final"

[files]
synth = "build/coronet_ce/1_synth.v"
odb   = "build/coronet_ce/$stage.odb"
gds   = "build/coronet_ce/6_final.gds"

# ==============================================================================
# Seven-layer platform, built by scripts/make_platform.tcl
# ==============================================================================
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# ==============================================================================
# Macros and their behavioural models
# ==============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ==============================================================================
# Modes
# ==============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/coronet_ce.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/coronet_ce.sdc"]

# ==============================================================================
# Scan added after synthesis
# ==============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

# ==============================================================================
# Power workload
# ==============================================================================
[power]
workload = "test=workload"

# ==============================================================================
# Port drive, load and the budgets that the limits leave to the implementation
# ==============================================================================

# Every port, both modes: a BUFx4 source and a 10 fF load
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Functional ports in shift keep their functional budgets
[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name     = "health_*"
modes    = ["shift"]
input_ns = [0.0, 0.610]

[[timing.port]]
name      = "cpin_*"
modes     = ["shift"]
input_ns  = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name      = "cpout_*"
modes     = ["shift"]
input_ns  = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Scan ports: 2.0 ns in shift, a nominal 0.2 ns in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# ==============================================================================
# Clock-domain crossings
# ==============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cp_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.u_sync.q", "u_cp_reset.u_sync.q"]
reason = "each domain's synchronized reset is seen by the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.u_cpin_fifo.message_gray_q", "u_bridge.u_cpin_fifo.read_gray_q",
          "u_bridge.u_cpout_fifo.message_gray_q", "u_bridge.u_cpout_fifo.read_gray_q"]
reason = "Gray-coded whole-message count and returned-word pointer of each crossing FIFO"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.u_cpin_fifo.word_q", "u_bridge.u_cpin_fifo.last_q",
          "u_bridge.u_cpout_fifo.word_q", "u_bridge.u_cpout_fifo.last_q"]
reason = "FIFO words, read only inside messages that the synchronized message count shows as whole"

# ==============================================================================
# Netlist structure
# ==============================================================================
[[allow]]
what   = "unread_input"
names  = ["req_data[60]", "req_data[61]"]
reason = "reserved bits of the request word, ignored by the design"

# ============================================================================
# shp_top.toml  Sign-off configuration of the shaper top level
# ============================================================================

include = "signoff/shp_top.limits.toml"
design  = "designs/shp_top.json"

[vars]
layout   = "build/flow/shp_top/results"
bank     = "build/flow/shp_bank/results"
selector = "build/flow/shp_selector/results"

[files]
synth = "build/synth/shp_top/shp_top.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/shp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shp_top_shift.sdc"]

# ============================================================================
# Port budgets of the scan ports and of shift mode, drive and load
# ============================================================================

# In func mode the tester holds scan_in steady, and scan_out is 0 through its
# scan_en gate, so the scan inputs get a budget of 100 ps
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Partitions
# ============================================================================

[[macro]]
name = "shp_bank"
lef  = "$bank/shp_bank.lef"
gds  = "$bank/6_final.gds"
lib  = { slow = "$bank/shp_bank_slow.lib", typical = "$bank/shp_bank_typical.lib", fast = "$bank/shp_bank_fast.lib" }

[[macro]]
name = "shp_selector"
lef  = "$selector/shp_selector.lef"
gds  = "$selector/6_final.gds"
lib  = { slow = "$selector/shp_selector_slow.lib", typical = "$selector/shp_selector_typical.lib", fast = "$selector/shp_selector_fast.lib" }

# ============================================================================
# Memories inside the banks
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode routes the reset pins past their synchronizers, and the tester holds them steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside pins, each sampled by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_frontend.request_level*", "u_reg_block.ack_level*"]
reason = "level handshake of the register port, request into clk and acknowledge into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_frontend.held_*", "u_reg_block.core_rdata*"]
reason = "address, data and direction stay steady while the request is up and are copied through a clock gate that the synchronized request enables; read data stays steady until acknowledge and is taken on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "test controls, constant within each mode"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after the floorplan, and the RTL ties the top's own scan outputs low"

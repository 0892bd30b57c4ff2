# ============================================================================
# shp_bank.toml  Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/shp_bank.limits.toml"
design  = "designs/shp_bank.json"

[vars]
layout = "build/flow/shp_bank/results"

[files]
synth = "build/synth/shp_bank/shp_bank.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/shp_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shp_bank_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Each port delay is the period less the setup uncertainty and this
# partition's 20% share, and each group's figures are tabled in the
# specification. Outputs are held for 25 ps after the mean clock arrival,
# and inputs count on the same from the other side of the edge.
# In func mode scan_in comes from the top's scan ports, whose budget is
# 100 ps, across the top's 50% wiring share.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.025, 0.5165]

# Shift mode keeps the same shares of its 10 ns period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.025, 7.975]
output_ns = [-0.025, 7.975]

[[timing.port]]
name      = "*"
input_ns  = [0.025, 0.6414]
output_ns = [-0.025, 0.6414]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after the floorplan, and the RTL ties scan_out low"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "test controls, constant within each mode"

# ============================================================================
# Structure
# ============================================================================

# The partitions' resets arrive already synchronized, and bypassed in test
# mode, by the top's reset controller, so scan_mode stays unread here. The
# port is kept so that every partition has the same scan interface.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the reset bypass for test mode is in the top's reset controller; the partition port is kept for a common scan interface"

# ============================================================================
# Extra benches
# ============================================================================

# The bank alone with a model of the selector: register reads right after a
# requeue, the eligibility edge, the scrub's compare against V at every
# power of two, a walk through the coarse groups, V crossing every power of
# two with a shaping tunnel waiting just past it, and a shaping coarse
# tunnel found by the wrap of the search in every group
[[extra_bench]]
top      = "shp_bank_cases_tb"
files    = ["tests/unit/shp_bank_cases_tb.sv"]
plusargs = ["+test=directed +seed=1", "+test=edges +jump_bound", "+test=drains", "+test=crossings", "+test=coarse_wrap", "+test=fast_bounds +jump_bound", "+test=releases"]

# The wide run, which the design's own list leaves out for its time
[[extra_bench]]
top      = "shp_tb"
files    = ["rtl/shp_sram_sp_256x128.sv", "rtl/shp_sram_tp_128x64.sv", "rtl/shp_prefix_add.sv", "rtl/shp_booth_mul.sv", "rtl/shp_tag_unit.sv", "rtl/shp_wheel.sv", "rtl/shp_bank_intake.sv", "rtl/shp_bank_ctrl.sv", "rtl/shp_candidate.sv", "rtl/shp_bank.sv", "rtl/shp_sync_2ff.sv", "rtl/shp_reset_ctrl.sv", "rtl/shp_qm_if.sv", "rtl/shp_crossbar.sv", "rtl/shp_event_queue.sv", "rtl/shp_reg_frontend.sv", "rtl/shp_reg_block.sv", "rtl/shp_top.sv", "tb/shp_tb.sv"]
plusargs = ["+test=wide"]

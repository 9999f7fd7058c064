# ---------------------------------------------------------------------------
# kuban_isp_125.toml    KUBAN-ISP sign-off configuration, 125 MHz grade
# ---------------------------------------------------------------------------

include = ["signoff/kuban_isp_125.limits.toml", "signoff/kuban_isp_block.toml"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# constraints/speed_grade.sdc takes the grade from SPEED_GRADE
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "125" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "125" }

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Power and static drop are read over the sustained frames of the workload
# run, not over its table loading and boot, with pix_clk at 8.0 ns: the
# bench takes the first +period_ns it is given, ahead of the design's 10 ns
# that the command appends
[power]
workload = "+test=workload +period_ns=8"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Release 1.2's power targets scaled by the clock ratio 1.25 and rounded
# down: standard cells 19.4 x 1.25 = 24.25 mW, and in all 25.1 x 1.25 =
# 31.375, bound at 31.37 mW
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 24.25

[[goal]]
figure = "power_mw"
max    = 31.37

# ---------------------------------------------------------------------------
# Ports beyond the limits
# ---------------------------------------------------------------------------

# functional ports keep this grade's budgets in shift mode
[[timing.port]]
name      = "sen_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "dma_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

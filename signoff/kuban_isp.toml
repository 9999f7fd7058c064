# ---------------------------------------------------------------------------
# kuban_isp.toml    KUBAN-ISP sign-off configuration, 100 MHz grade
# ---------------------------------------------------------------------------

include = ["signoff/kuban_isp.limits.toml", "signoff/kuban_isp_block.toml"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# constraints/speed_grade.sdc takes the grade from SPEED_GRADE
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "100" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "100" }

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Power and static drop are read over the sustained frames of the workload
# run, not over its table loading and boot
[power]
workload = "+test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Release 1.2 power targets, bound once the candidate build C2 met them:
# standard-cell power 20% below R2's 24.27 mW, and the sustained power with
# the SRAMs kept at R2's 5.71 mW
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 19.4

[[goal]]
figure = "power_mw"
max    = 25.1

# ---------------------------------------------------------------------------
# Ports beyond the limits
# ---------------------------------------------------------------------------

# functional ports keep this grade's budgets in shift mode
[[timing.port]]
name      = "sen_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "dma_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ---------------------------------------------------------------------------
# kuban_isp.toml    KUBAN-ISP sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/kuban_isp.limits.toml"
design  = "design.json"

# A finished run can be judged from a copy with -D synth=... -D final=...
[vars]
synth = "build/kuban_isp/synth/kuban_isp.v"
final = "build/kuban_isp/final"

[files]
synth = "$synth"
odb   = "$final/kuban_isp.odb"
gds   = "$final/kuban_isp.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Ports beyond the limits
# ---------------------------------------------------------------------------

# scan ports, 40% of their chain clock's period in each mode (4 ns on
# pix_clk and 20 ns on ring_clk in function mode, 20 ns in shift mode)
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# functional ports keep their budgets in shift mode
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

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers at the floorplan and the chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["pix_rst_n", "ring_rst_n"]
reason = "asynchronous resets released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["pix_rst_n", "ring_rst_n"]
reason = "scan mode bypasses the reset synchronisers so that the reset pins act directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_toggle*", "u_ring_node.ring_alive*"]
reason = "request toggle and ring reset state into the pix domain through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_toggle*", "u_regs.pix_alive*"]
reason = "acknowledge toggle and pix reset state into the ring domain through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write*", "u_ring_node.req_addr*", "u_ring_node.req_wdata*"]
reason = "held request words, stable from before the request toggle changes until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_error*", "u_regs.ack_rdata*"]
reason = "held answer words, stable from before the acknowledge toggle changes until the next request"

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "test controls held constant in each mode"

# ---------------------------------------------------------------------------
# kuban_isp_block.toml    What both speed grades' configurations share
# ---------------------------------------------------------------------------

# Included by signoff/kuban_isp_125.toml (125 MHz grade) and
# signoff/kuban_isp.toml (100 MHz grade), which judge the one layout. It
# includes no limits: each grade's file includes its own.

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

# scan ports, 40% of their chain clock's period in each mode (3.2 ns on
# pix_clk in function mode at 125 MHz and 4 ns at 100 MHz, 20 ns on
# ring_clk in function mode, 20 ns in shift mode)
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

# the ring ports keep their budgets in shift mode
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

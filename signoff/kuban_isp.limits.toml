# ---------------------------------------------------------------------------
# kuban_isp.limits.toml    KUBAN-ISP sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns  = 1.0
max_delay_ns = 10

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "pix_clk"
modes          = ["func"]
period_ns      = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50
uncertainty_ns = [0.05, 0.3]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# sensor, west
[[timing.port]]
name     = "sen_*"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

# frame store streams, south
[[timing.port]]
name      = "dma_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# video output, east
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 4.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# register ring, north
[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# clocks, resets and test ports
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# one output pixel per cycle within every line of the sustained workload
[[goal]]
figure = "bench_throughput_pct"
min    = 100

# outline of the 45% starting utilization, 1.5:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 3703000

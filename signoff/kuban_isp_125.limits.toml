# ---------------------------------------------------------------------------
# kuban_isp_125.limits.toml    KUBAN-ISP 125 MHz grade limits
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
max_delay_ns = 8

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "pix_clk"
modes          = ["func"]
period_ns      = 8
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

# sensor, west, 40% of the pix_clk period
[[timing.port]]
name     = "sen_*"
modes    = ["func"]
input_ns = [0.0, 3.2]
driver   = "sg13g2_buf_4"
load_ff  = 20

# frame store streams, south, 50% of the pix_clk period
[[timing.port]]
name      = "dma_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# video output, east, 45% of the pix_clk period
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

# register ring, north, on its own 20 MHz clock as in the 100 MHz grade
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

# outline of the 100 MHz grade, kept so that the SoC floorplan is unchanged
[[goal]]
figure = "die_area_um2"
max    = 3703000

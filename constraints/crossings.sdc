# ---------------------------------------------------------------------------
# crossings.sdc    Clock domain crossings and asynchronous resets
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# ring_clk to pix_clk
# ---------------------------------------------------------------------------

# The request toggle, the held command, address and write data, and the
# ring alive flag are sampled by pix_clk registers behind a sync_2ff. The
# bound of one pix_clk period keeps the held words settled before the
# synchronised toggle qualifies them. Hold has no meaning between the two
# asynchronous clocks.
set ring_launch [get_cells {u_ring_node.req_* u_ring_node.ring_alive*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_launch -to [get_clocks pix_clk]
set_false_path -hold -from $ring_launch -to [get_clocks pix_clk]

# ---------------------------------------------------------------------------
# pix_clk to ring_clk
# ---------------------------------------------------------------------------

# The acknowledge toggle, the held read data and error flag, and the pix
# alive flag cross back under the same rule.
set pix_launch [get_cells {u_regs.ack_* u_regs.pix_alive*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $pix_launch -to [get_clocks ring_clk]
set_false_path -hold -from $pix_launch -to [get_clocks ring_clk]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# pix_rst_n and ring_rst_n are asserted asynchronously. Their paths to the
# reset synchronisers, and in shift mode to every register, are bounded to
# one pix_clk period. Release is timed from the synchroniser outputs.
set reset_inputs [get_ports {pix_rst_n ring_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

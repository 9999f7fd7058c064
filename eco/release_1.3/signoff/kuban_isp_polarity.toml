# ---------------------------------------------------------------------------
# kuban_isp_polarity.toml    Display polarity ECO sign-off configuration
# ---------------------------------------------------------------------------

# Run from the patched copy that make writes (make polarity-src), so that the
# design files, the testbench and its cases are the patched ones. The copy's
# build folder links the ECO's netlist and layout at the paths of the frozen
# configuration.
include = "signoff/kuban_isp.toml"
name    = "kuban_isp_polarity"

# The routed database of release 1.2.2 in the same build folder
[vars]
start = "../../final/kuban_isp.odb"

# ---------------------------------------------------------------------------
# Frozen design
# ---------------------------------------------------------------------------

[frozen]
start  = "$start"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "place6223", "place6280", "place6346", "place6403", "place6456", "place7665", "place8976",
  "u_regs._1884_", "u_regs._1885_", "u_regs._1886_", "u_regs._1887_", "u_regs._1888_",
  "u_regs._1889_", "u_regs._1890_", "u_regs._1891_", "u_regs._1892_", "u_regs._1893_",
  "u_regs._1894_", "u_regs._1895_",
  "u_tonemap._619_", "u_tonemap._620_", "u_tonemap._621_", "u_tonemap._622_", "u_tonemap._623_",
  "u_tonemap._800_", "u_tonemap._809_", "u_tonemap._810_", "u_tonemap._812_", "u_tonemap._813_",
  "u_tonemap._814_", "u_tonemap._816_", "u_tonemap._821_",
  "u_regs.polarity$_DFFE_PN0P_", "u_regs.cfg_polarity$_DFFE_PN0P_", "u_tonemap.frame_polarity$_DFFE_PN0P_",
  "clock_polarity_leaf_1_buffer", "clock_polarity_leaf_4_buffer", "clock_polarity_leaf_4_delay*",
]
reason = "the fan-in cones of out_luma, ack_rdata[2] and the POLARITY registers are copied from the patched netlist, and the gates of the old cones, start repair buffers among them, are removed; the three POLARITY registers are new sinks of their units' trees, on two new leaf buffers and a delay buffer that bring them within the balance step of the unit's mean; the delay buffer carries the serial number that insert_buffer appends, so it is named by its stem"

# ---------------------------------------------------------------------------
# ECO goals
# ---------------------------------------------------------------------------

# Each bound is the patch's synthesis count plus the allowances measured on
# trial T2 (runs/t2_polarity_trial.rst section 7, doc/design_review.rst E5)
[[goal]]
figure = "cells_added"
max    = 75

[[goal]]
figure = "cells_removed"
max    = 32

[[goal]]
figure = "nets_rerouted"
max    = 227

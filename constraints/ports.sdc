# ---------------------------------------------------------------------------
# ports.sdc    Port drivers, loads and budgets by edge
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_outside  [at_mean_arrival pix_clk]
set ring_outside [at_mean_arrival ring_clk]

# ---------------------------------------------------------------------------
# West, sensor
# ---------------------------------------------------------------------------

set sensor_inputs [get_ports sen_*]
set_input_delay {*}$pix_outside -max $sensor_budget $sensor_inputs
set_input_delay {*}$pix_outside -min 0.0 $sensor_inputs

# ---------------------------------------------------------------------------
# South, frame store streams
# ---------------------------------------------------------------------------

set dma_inputs  [get_ports {dma_wr_ready dma_rd_data* dma_rd_valid dma_rd_sof}]
set dma_outputs [get_ports {dma_wr_data* dma_wr_valid dma_wr_sof dma_rd_ready}]
set_input_delay  {*}$pix_outside -max $dma_budget $dma_inputs
set_input_delay  {*}$pix_outside -min 0.0 $dma_inputs
set_output_delay {*}$pix_outside -max $dma_budget $dma_outputs
set_output_delay {*}$pix_outside -min 0.0 $dma_outputs

# ---------------------------------------------------------------------------
# East, video output
# ---------------------------------------------------------------------------

set video_outputs [get_ports out_*]
set_output_delay {*}$pix_outside -max $video_budget $video_outputs
set_output_delay {*}$pix_outside -min 0.0 $video_outputs

# ---------------------------------------------------------------------------
# North, register ring
# ---------------------------------------------------------------------------

set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min  0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min  0.0 $ring_outputs

# ---------------------------------------------------------------------------
# North, scan ports
# ---------------------------------------------------------------------------

# Chains 0 to 6 shift on pix_clk and chain 7 on ring_clk. Each scan port
# leaves 40% of its chain clock's period outside the block in every mode,
# the share that the ring ports have.
set pix_share  [expr {0.4 * [get_property [get_clocks pix_clk] period]}]
set ring_share [expr {0.4 * [get_property [get_clocks ring_clk] period]}]

set pix_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_in  [get_ports {scan_in[7]}]
set ring_scan_out [get_ports {scan_out[7]}]
set_input_delay  {*}$pix_outside  -max $pix_share  $pix_scan_in
set_input_delay  {*}$pix_outside  -min 0.0         $pix_scan_in
set_output_delay {*}$pix_outside  -max $pix_share  $pix_scan_out
set_output_delay {*}$pix_outside  -min 0.0         $pix_scan_out
set_input_delay  {*}$ring_outside -max $ring_share $ring_scan_in
set_input_delay  {*}$ring_outside -min 0.0         $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_share $ring_scan_out
set_output_delay {*}$ring_outside -min 0.0         $ring_scan_out

# ---------------------------------------------------------------------------
# func.sdc    Function mode constraints
# ---------------------------------------------------------------------------

set sdc_dir [file dirname [info script]]
source $sdc_dir/speed_grade.sdc

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name pix_clk  -period $pix_period [get_ports pix_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Function mode holds both scan controls low, so the scan muxes pass
# functional data, the clock gates follow their enables and the reset
# synchronisers are in the reset path. The implementation flow sets
# flow_scan_free and leaves them unset, because repair and hold fixing skip
# nets held constant and the scan enable tree and shift paths need both.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  # Scan controls low
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source $sdc_dir/grade.sdc
source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc

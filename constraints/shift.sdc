# ---------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints
# ---------------------------------------------------------------------------

set sdc_dir [file dirname [info script]]
source $sdc_dir/speed_grade.sdc

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name pix_clk  -period 50.0 [get_ports pix_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds both scan controls high, so every register takes its
# scan input, every clock gate is open and the reset pins act directly.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $sdc_dir/grade.sdc
source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc

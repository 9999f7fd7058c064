# ---------------------------------------------------------------------------
# speed_grade.sdc    Figures of the two speed grades
# ---------------------------------------------------------------------------

# One layout is signed off at two pix_clk frequencies. SPEED_GRADE, a Tcl or
# environment variable, names the grade in MHz: 125 for the 125 MHz grade
# (8.0 ns) that the flow closes, 100 for the 100 MHz grade (10.0 ns). The
# grades differ only in the pix_clk period of function mode, the budgets of
# the pix_clk ports and the crossing bound of one pix_clk period. The ring
# ports, the scan ports' share of their clock, the shift clocks, the
# derates and the uncertainties are the same in both.
if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  error "speed_grade.sdc: SPEED_GRADE is not set (125 or 100)"
}

# Port budgets keep their share of the pix_clk cycle in both grades:
# sen_* 40% input, dma_* 50% each way, out_* 45% output
switch -- $speed_grade {
  125 {
    set pix_period     8.0
    set sensor_budget  3.2
    set dma_budget     4.0
    set video_budget   3.6
  }
  100 {
    set pix_period     10.0
    set sensor_budget  4.0
    set dma_budget     5.0
    set video_budget   4.5
  }
  default {
    error "speed_grade.sdc: SPEED_GRADE is '$speed_grade', not 125 or 100"
  }
}
set crossing_bound $pix_period

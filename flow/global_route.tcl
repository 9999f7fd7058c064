# ---------------------------------------------------------------------------
# global_route.tcl    Global routing and antenna repair
# ---------------------------------------------------------------------------

source flow/corners.tcl

read_db $build/cts/$top.odb
routing_model

set start [clock seconds]
set file  [open $build/global_route/report.txt w]

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $build/global_route/congestion.rpt \
  -verbose
set messages [utl::teeStringEnd]
set overflow 0
foreach line [split $messages \n] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
    set overflow $count
  }
}
report_figure $file overflow $overflow

# The constraints follow the wires, so that the port budgets count from
# the register that sign-off picks as nearest the mean arrival.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
report_timing_figures $file "global route"

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------

# Only what the routed wires break is repaired here, because each repair
# reroutes its nets incrementally. Hold at the fast corner read up to
# 0.105 ns worse once extracted than on these wires, so hold is repaired
# to a wider margin here than after the tree. Electrical repair comes last,
# because timing repair can leave a driver with a ninth load. The slew
# margin of 20% covers the 12% more wire capacitance of sign-off's slow
# corner, which put eight scan data pins 83 ps over 1.0 ns in run P4.
# The repairs run in one incremental routing pass that ends after their
# legalisation, so the nets they touch are routed again before the antenna
# repair. Without it check_antennas finds no global routes (ANT-0008).
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.0
}
if {[sta::worst_slack -min] < $::env(ROUTE_HOLD_MARGIN)} {
  hold_guard on
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  hold_guard off
}
repair_design -slew_margin 20
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose
check_antennas -report_file $build/global_route/antenna.txt

estimate_parasitics -global_routing
report_timing_figures $file "repaired"
report_size $file
report_figure $file "run time" [expr {[clock seconds] - $start}] s
close $file

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 -corner slow \
  > $build/global_route/paths_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast \
  > $build/global_route/paths_hold.txt

write_db $build/global_route/$top.odb

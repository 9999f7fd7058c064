# ---------------------------------------------------------------------------
# polarity_repair.tcl    Electrical and timing repair of the changed nets
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/polarity_edit.tcl

set step $::env(POLARITY_STEP)
read_db $::env(POLARITY_INPUT)
set ::clock_tree_built 1
read_constraints
routing_model

set out   $build/polarity/$step
set start [clock seconds]

# ---------------------------------------------------------------------------
# Parasitics and scope
# ---------------------------------------------------------------------------

# Unchanged nets keep their extracted parasitics, and only the nets that
# the ECO made or gave a pin are repaired
set changed [changed_nets]
read_start_parasitics $changed
set scope [net_scope $changed]
set held  [hold_other_nets $scope]

set file [open $out/report.txt w]
report_figure $file "changed nets" [llength $changed]
report_timing_figures $file "$step before"
report_figure $file "violators on changed nets before" [scoped_violators $scope $out/violators_before.txt]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set cells_before [llength [added_insts]]
set kept_buffers 0
if {$step eq "repair"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0.0
  }
  set kept_buffers [keep_start_places]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

foreach net $held {
  $net setDoNotTouch 0
}
legalize [added_insts]
estimate_parasitics -placement
read_start_parasitics [changed_nets]

report_timing_figures $file "$step after"
report_figure $file "violators on changed nets after" [scoped_violators [net_scope [changed_nets]] $out/violators_after.txt]
report_figure $file "cells added by the repair" [expr {[llength [added_insts]] - $cells_before}]
report_figure $file "start cells resized in place" [llength [resized_start_cells]]
report_figure $file "start cells restored and buffered" $kept_buffers
report_size $file
report_figure $file "run time" [expr {[clock seconds] - $start}] s
close $file

write_db $out/$top.odb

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

set block [ord::get_db_block]
set out   $build/polarity/$step
set start [clock seconds]

# ---------------------------------------------------------------------------
# Parasitics and scope
# ---------------------------------------------------------------------------

# Unchanged nets keep their extracted parasitics. Every other signal net
# is held with dont_touch, so the repairs act only on the nets that the
# ECO made or gave a pin, and on the paths through them.
set changed [changed_nets]
read_start_parasitics $changed
set scope {}
foreach name $changed {
  dict set scope $name 1
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $scope [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# Pins over their slew, capacitance or fanout limit on the changed nets
proc scoped_violators {path} {
  set scope {}
  foreach name [changed_nets] {
    dict set scope $name 1
  }
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [utl::teeStringEnd]
  set file [open $path w]
  set count 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $scope [[$iterm getNet] getName]]} {
      puts $file $line
      incr count
    }
  }
  close $file
  return $count
}

set file [open $out/report.txt w]
report_figure $file "changed nets" [llength $changed]
report_timing_figures $file "$step before"
report_figure $file "violators on changed nets before" [scoped_violators $out/violators_before.txt]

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
report_figure $file "violators on changed nets after" [scoped_violators $out/violators_after.txt]
report_figure $file "cells added by the repair" [expr {[llength [added_insts]] - $cells_before}]
report_figure $file "start cells resized in place" [llength [resized_start_cells]]
report_figure $file "start cells restored and buffered" $kept_buffers
report_size $file
report_figure $file "run time" [expr {[clock seconds] - $start}] s
close $file

write_db $out/$top.odb

# ---------------------------------------------------------------------------
# report.tcl    Extracted timing of the finished block
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/clock_tree.tcl

read_db $build/final/$top.odb
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $build/final/${top}_slow.spef
read_spef -corner fast $build/final/${top}_fast.spef

set file [open $build/final/report.txt w]
report_timing_figures $file "extracted func"
report_figure $file "slew violations" [sta::max_slew_violation_count]
report_figure $file "capacitance violations" [sta::max_capacitance_violation_count]
report_size $file

# SRAM clock advance on the extracted tree at the slow corner
puts $file ""
puts $file [format "%-44s %10s %10s %10s" "SRAM clock" arrival_ns flops_ns advance_ns]
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE)} {
    lappend gates [$inst getName]
  }
}
foreach gate [lsort $gates] {
  set net [[[$block findInst $gate] findITerm GCLK] getNet]
  set macros [tree_sinks $net macros]
  if {![llength $macros]} {
    continue
  }
  set flops [mean_arrival [tree_sinks $net]]
  foreach pin $macros {
    puts $file [format "%-44s %10.3f %10.3f %10.3f" $pin [arrival $pin] $flops [expr {$flops - [arrival $pin]}]]
  }
}
close $file

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 -corner slow \
  > $build/final/paths_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 -corner fast \
  > $build/final/paths_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/final/electrical.txt

# The repairs aim at 0.8 ns on data nets (20% below the limit, doc/
# specification.rst section 9), so that a net rerouted after them still
# meets 1.0 ns. The count of pins over that aim is read here on the final
# wires; a pin whose own Liberty limit is lower is counted against that.
set_max_transition 0.8 [current_design]
set file [open $build/final/report.txt a]
puts $file ""
report_figure $file "pins over 0.8 ns or own limit" [sta::max_slew_violation_count]
close $file
report_check_types -max_slew -violators > $build/final/slew_margin.txt

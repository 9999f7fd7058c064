# ---------------------------------------------------------------------------
# report.tcl    Extracted timing of the finished block
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/clock_tree.tcl

read_db $build/final/$top.odb
read_spef -corner slow $build/final/${top}_slow.spef
read_spef -corner fast $build/final/${top}_fast.spef
set ::clock_tree_built 1
read_constraints

set file [open $build/final/report.txt w]
report_timing_figures $file "extracted func"
report_figure $file "slew violations" [sta::max_slew_violation_count]
report_figure $file "capacitance violations" [sta::max_capacitance_violation_count]
report_size $file

# Reference registers of the port budgets, as the constraints chose them
# after the extracted wires were read
puts $file ""
puts $file [format "%-9s %-56s %-6s %10s %10s" clock "reference register" corner arrival_ns mean_ns]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set pin $::clock_arrival::chosen($key)
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {corner time} [dict get $rising $clock] {
    puts $file [format "%-9s %-56s %-6s %10.4f %10.4f" $clock $label $corner [sta::time_sta_ui $time] \
      [mean_clock_arrival $clock $corner]]
  }
}

# SRAM clock advance on the extracted tree at the slow corner, against
# the mean of every register below the macro's gate, bank registers too,
# and against the mean of the macro's own read data registers. A macro
# outside its bounds fails the report.
puts $file ""
puts $file [format "%-44s %10s %10s %10s %10s %10s %10s %10s" "SRAM clock" arrival_ns flops_ns advance_ns \
  capture_ns least_ns most_ns slew_ns]
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE)} {
    lappend gates [$inst getName]
  }
}
set sram_misses {}
foreach gate [lsort $gates] {
  set net [[[$block findInst $gate] findITerm GCLK] getNet]
  set macros [tree_sinks $net macros]
  if {![llength $macros]} {
    continue
  }
  set flops [mean_arrival [tree_sinks $net]]
  foreach pin $macros {
    set macro   [regsub {/[^/]+$} $pin ""]
    set arrival [arrival $pin]
    set advance [expr {$flops - $arrival}]
    set capture [expr {[mean_arrival [capture_pins $macro]] - $arrival}]
    set slew    [get_property [sta::find_pin $pin] slew_max]
    lassign [advance_bounds $macro] least most
    puts $file [format "%-44s %10.3f %10.3f %10.3f %10.3f %10.2f %10.2f %10.3f" $pin $arrival $flops \
      $advance $capture $least $most $slew]
    if {$capture < $least || $advance < $::env(ADVANCE_MIN) || $advance > $most} {
      lappend sram_misses $pin
    }
    if {![info exists sram_worst] || $slew > [lindex $sram_worst 1]} {
      set sram_worst [list $pin $slew]
    }
  }
}
puts $file [format "worst SRAM clock pin %s at %.3f ns, sink aim %.3f ns" {*}$sram_worst $::env(SINK_SLEW_MAX)]

# Bank registers against the other registers of their unit
puts $file ""
puts $file [format "%-28s %6s %10s %10s %10s %10s %10s %10s" "bank gates below" gates registers own_ns \
  bank_ns skew_ns min_ns max_ns]
dict for {unit banks} [gate_kinds] {
  set banked {}
  foreach bank $banks {
    foreach pin [tree_sinks [[$bank findITerm GCLK] getNet]] {
      dict set banked $pin 1
    }
  }
  set own {}
  foreach pin [tree_sinks [[$unit findITerm GCLK] getNet]] {
    if {![dict exists $banked $pin]} {
      lappend own $pin
    }
  }
  if {![dict size $banked] || ![llength $own]} {
    continue
  }
  set own_mean  [mean_arrival $own]
  set bank_mean [mean_arrival [dict keys $banked]]
  set values    [lmap pin [dict keys $banked] {arrival $pin}]
  puts $file [format "%-28s %6d %10d %10.3f %10.3f %10.3f %10.3f %10.3f" [$unit getName] [llength $banks] \
    [dict size $banked] $own_mean $bank_mean [expr {$bank_mean - $own_mean}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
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

if {[llength $sram_misses]} {
  error "report: SRAM clock advance out of bounds at [join $sram_misses {, }]"
}

# ---------------------------------------------------------------------------
# polarity_route.tcl    Incremental routing of the changed nets
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/polarity_edit.tcl

read_db $::env(POLARITY_INPUT)
routing_model

set block [ord::get_db_block]
set out   $build/polarity/route
set start [clock seconds]

# ---------------------------------------------------------------------------
# Nets routed afresh
# ---------------------------------------------------------------------------

set changed  [changed_nets]
set trunk    [trunk_nets]
set rerouted [lsort -unique [concat $changed $trunk]]

# The trunk nets lose their wires too and are routed again from their own
# guides with their rule, as in the frozen eco stage, because the detailed
# router otherwise rewrites them (it dropped the pix_clk pin segment on
# run P6).
drop_wires $rerouted

# The incremental global router reroutes a net only where its pins differ
# from those it read at -start_incremental, and otherwise keeps the saved
# guides. Nets made by the earlier steps have none, so every changed net
# is taken off its pins before the router reads the block and put back
# after, and the router then routes it and saves new guides.
set terms {}
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    lappend terms [list $iterm $net]
    $iterm disconnect
  }
  foreach bterm [$net getBTerms] {
    lappend terms [list $bterm $net]
    $bterm disconnect
  }
}

global_route -start_incremental
foreach term $terms {
  lassign $term pin net
  $pin connect $net
}
global_route -end_incremental -verbose

set unguided {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "route: [llength $unguided] changed nets have no guides: $unguided"
}

detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
set violations [drt::detailed_route_num_drvs]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set open_nets [unrouted_nets]

set file [open $out/report.txt w]
report_figure $file "nets routed afresh" [llength $rerouted]
report_figure $file "changed nets among them" [llength $changed]
report_figure $file "trunk nets among them" [llength $trunk]
report_routing $file $violations $open_nets
report_figure $file "run time" [expr {[clock seconds] - $start}] s
puts $file ""
puts $file "trunk nets: [lsort $trunk]"
foreach name $open_nets {
  puts $file "not routed: $name"
}
close $file
if {[llength $open_nets] || $violations} {
  error "route: [llength $open_nets] nets have no wires, $violations router violations"
}

write_db $out/$top.odb

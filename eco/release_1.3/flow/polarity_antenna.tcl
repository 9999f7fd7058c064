# ---------------------------------------------------------------------------
# polarity_antenna.tcl    Antenna repair on the routed ECO
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/polarity_edit.tcl

read_db $::env(POLARITY_INPUT)
routing_model

set out   $build/polarity/antenna
set start [clock seconds]

proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The start's fill leaves no room beside an unchanged gate, so a diode
# for it landed 340 um away on the R4 trial, where it protected nothing.
# The fill around every gate of a violating net is cleared first.
proc gate_windows {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(POLARITY_FILL_CLEARANCE) * $dbu)}]
  set row_y [[[lindex [$block getRows] 0] getSite] getHeight]
  set windows {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)/[^/\s]+ \(} $line -> name]} {
      set box [[$block findInst $name] getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_y}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_y}]]
    }
  }
  close $file
  return $windows
}

# Each round places diodes, clears the fill around them and routes again,
# because rerouted long nets can break the rule anew. The repair takes one
# iteration a round, as the router asks on a routed block. Every detailed
# route also rewrites wires that it was not asked to touch (it dropped the
# pix_clk segment from the port pin on the R4 trial), so the trunk nets
# lose their wires each round and are routed afresh from their guides.
set diodes     [diode_count]
set found      [check_antennas -report_file $out/antenna_before.txt]
set cleared    0
set violations 0
set rounds     0
while {[check_antennas -report_file $out/antenna.txt] > 0 && $rounds < 5} {
  incr cleared [clear_fill [gate_windows $out/antenna.txt]]
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 10
  legalize [added_insts]
  drop_wires [trunk_nets]
  detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  set violations [drt::detailed_route_num_drvs]
  incr rounds
}
global_connect

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set left [check_antennas -report_file $out/antenna.txt]
set open_nets [unrouted_nets]

set file [open $out/report.txt w]
report_figure $file "antenna nets found" $found
report_figure $file "antenna rounds" $rounds
report_figure $file "fill cells cleared" $cleared
report_figure $file "diodes added" [expr {[diode_count] - $diodes}]
report_figure $file "antenna nets left" $left
report_routing $file $violations $open_nets
report_figure $file "run time" [expr {[clock seconds] - $start}] s
foreach name $open_nets {
  puts $file "not routed: $name"
}
close $file
if {$left || $violations || [llength $open_nets]} {
  error "antenna: $left antenna nets, $violations router violations, [llength $open_nets] nets without wires"
}

write_db $out/$top.odb

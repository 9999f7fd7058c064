# ---------------------------------------------------------------------------
# polarity_postroute.tcl    Repair of the changed nets on extracted wires
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/clock_tree.tcl
source flow/polarity_edit.tcl

read_db $::env(POLARITY_INPUT)
routing_model

set block [ord::get_db_block]
set out   $build/polarity/postroute
set start [clock seconds]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The placement estimate put six new luma nets of the R4 trial at 0.1 ns,
# and they were extracted at up to 1.38 ns, so the last repairs read the
# extracted wires, as in the frozen eco stage. The edits below are made
# inside the incremental route, which then routes every net they touch.
# New nets are estimated from placement, because with the global-route
# estimate the repair legalized every cell, fill too, and stopped.
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $out/routed_slow.spef
read_spef -corner fast $out/routed_fast.spef
set ::clock_tree_built 1
read_constraints

# ---------------------------------------------------------------------------
# Scope
# ---------------------------------------------------------------------------

# Only the nets that the ECO made or gave a pin are repaired, and the
# paths through them
set signatures [net_signatures $block]
set changed    [changed_nets]
set scope      [net_scope $changed]
set held       [hold_other_nets $scope]

set file [open $out/report.txt w]
report_timing_figures $file "extracted before"
report_figure $file "violators on changed nets before" [scoped_violators $scope $out/violators_before.txt]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set cells_before [llength [added_insts]]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# repair_design reports a small gate on a long net but does not buffer
# it (an xnor2_1 on 270 um at 1.38 ns on the R4 trial), so the same aim
# as in the frozen eco stage is applied by hand. A buffer driving such a
# net is sized up, and any other driver gets a buffer beside it for all
# its loads.
set limit 1.0
set aim [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) - $::env(ECO_AIM_GUARD)}]
set_max_transition $aim [current_design]
scoped_violators $scope $out/over_aim.txt
set_max_transition $limit [current_design]
set margin_nets {}
set report [open $out/over_aim.txt]
while {[gets $report line] >= 0} {
  regexp {^(\S+)} $line -> pin
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {[[$iterm getNet] getSigType] eq "SIGNAL"} {
    dict set margin_nets [[$iterm getNet] getName] [get_nets -of_objects [get_pins $pin]]
  }
}
close $report
set upsized 0
set margin_buffers 0
foreach name [lsort [dict keys $margin_nets]] {
  set driver [net_driver [$block findNet $name]]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_buf_([124])$} [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] $::env(ECO_LOAD_BUFFER)
    incr upsized
  } elseif {![[$inst getMaster] isBlock]} {
    set loads [get_pins -of_objects [dict get $margin_nets $name] -filter "direction == input"]
    incr margin_buffers
    insert_buffer -buffer_cell $::env(ECO_MARGIN_BUFFER) -load_pins $loads -location [location_microns $inst] \
      -buffer_name polarity_margin_$margin_buffers -net_name polarity_margin_net_$margin_buffers
  }
}
set kept_buffers [keep_start_places]

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# ---------------------------------------------------------------------------
# New leaf buffers
# ---------------------------------------------------------------------------

# A new leaf buffer copies its neighbour's master but drives one or two
# registers, so it switches early. Where its registers lie more than
# BALANCE_STEP from their unit's mean on the extracted wires, the buffer
# takes the size that brings them nearest to the mean. Registers still
# early by more than the step get a buffer of the smallest size in front
# of them (frame_polarity was 0.158 ns early at every size on the R4
# trial).
proc leaf_offset {buffer means} {
  set worst 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $means [$inst getName]]} {
      set offset [expr {[arrival [$inst getName]/CLK] - [dict get $means [$inst getName]]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

set means {}
set leaves {}
foreach {inst source} [new_registers] {
  dict set means [$inst getName] [mean_arrival [tree_sinks [unit_clock_net $source]]]
  set driver [[net_driver [[$inst findITerm CLK] getNet]] getInst]
  if {[string match clock_polarity_leaf_* [$driver getName]]} {
    dict set leaves [$driver getName] 1
  }
}
set resized 0
set delays  0
foreach name [dict keys $leaves] {
  set buffer   [$block findInst $name]
  set original [[$buffer getMaster] getName]
  set best     [list [leaf_offset $buffer $means] $original]
  if {abs([lindex $best 0]) <= $::env(BALANCE_STEP)} {
    continue
  }
  foreach master $::env(CTS_BUFFERS) {
    replace_cell $name $master
    set offset [leaf_offset $buffer $means]
    if {abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $master]
    }
  }
  replace_cell $name [lindex $best 1]
  if {[lindex $best 1] ne $original} {
    incr resized
  }
  if {[lindex $best 0] < -$::env(BALANCE_STEP)} {
    set leaf [[$buffer findITerm X] getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        set register [$iterm getInst]
      }
    }
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] \
      -load_pins [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"] \
      -location [location_microns $register] \
      -buffer_name [string map {_buffer _delay} $name] -net_name [$leaf getName]_delayed
    incr delays
  }
}

foreach net $held {
  $net setDoNotTouch 0
}
legalize [added_insts]

report_timing_figures $file "repaired"
report_figure $file "violators on changed nets after" [scoped_violators $scope $out/violators_after.txt]
report_figure $file "nets over the aim of [format %.2f $aim] ns" [dict size $margin_nets]
report_figure $file "buffers added for the aim" $margin_buffers
report_figure $file "buffers sized up for the aim" $upsized
report_figure $file "cells added by the repair" [expr {[llength [added_insts]] - $cells_before}]
report_figure $file "start cells resized in place" [llength [resized_start_cells]]
report_figure $file "start cells restored and buffered" $kept_buffers
report_figure $file "leaf buffers resized" $resized
report_figure $file "leaf delay buffers added" $delays
puts $file ""
puts $file [format "%-40s %10s %10s %10s" register mean_ns clock_ns offset_ns]
dict for {name mean} $means {
  set value [arrival $name/CLK]
  puts $file [format "%-40s %10.3f %10.3f %+10.3f" $name $mean $value [expr {$value - $mean}]]
}
puts $file ""

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Nets whose pins the repair changed lose their wires, and the trunk nets
# are routed afresh from their guides, as in the route step
set rerouted {}
dict for {name pins} [net_signatures $block] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins
      || [[$block findNet $name] getNonDefaultRule] ne "NULL"} {
    lappend rerouted $name
  }
}
drop_wires $rerouted
global_route -end_incremental -verbose
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
set violations [drt::detailed_route_num_drvs]
global_connect

set open_nets [unrouted_nets]
report_figure $file "nets routed afresh" [llength $rerouted]
report_routing $file $violations $open_nets
report_figure $file "run time" [expr {[clock seconds] - $start}] s
foreach name $open_nets {
  puts $file "not routed: $name"
}
close $file
if {[llength $open_nets] || $violations} {
  error "postroute: [llength $open_nets] nets have no wires, $violations router violations"
}

write_db $out/$top.odb

# ---------------------------------------------------------------------------
# eco.tcl    Repair on routed wires with extracted parasitics
# ---------------------------------------------------------------------------

source flow/corners.tcl

read_db $build/detail_route/$top.odb
routing_model

set start [clock seconds]
set block [ord::get_db_block]
set file  [open $build/eco/report.txt w]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The global-route estimate put nine scan data pins of run P5 under the
# slew limit that they missed once routed, and hold at the fast corner 0.06
# ns apart from sign-off, so the last repairs read the extracted wires.
# Nets that the repair changes are estimated on incremental global routes,
# and the others keep their extracted parasitics. On run P6 a repair buffer
# that was judged without wires left an SRAM address pin at 0.78 ns.
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $build/eco/routed_slow.spef
read_spef -corner fast $build/eco/routed_fast.spef
set ::clock_tree_built 1
read_constraints

proc report_electrical {file label} {
  report_figure $file "$label slew violations" [sta::max_slew_violation_count]
  report_figure $file "$label capacitance violations" [sta::max_capacitance_violation_count]
}

report_timing_figures $file "extracted"
report_electrical $file "extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco/electrical_before.txt

# ---------------------------------------------------------------------------
# State before the change
# ---------------------------------------------------------------------------

# Each net is known by its pins with their cells' masters and places, so a
# net whose pins were added, removed, resized or moved loses its wires.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set signatures [net_signatures]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# repair_design leaves pins over the repair aim: a load pin over its own
# limit where the driver's output meets the limit and the wire does not (an
# SRAM data pin at 0.63 ns against 0.60 ns in the first clean build), and
# nets of a small gate over 200 um long that it reports but does not buffer
# (R1: an xnor2_1 at 0.97 ns against the aim of 0.8 ns). The aim is read
# as the data limit of constraints/grade.sdc less ECO_SLEW_MARGIN. A buffer driving such a net is
# sized up; any other driver gets a buffer beside it for all its loads.
# Nets within ECO_AIM_GUARD of the aim are taken too, because the reroute
# and the hold buffers below moved seven pins of one net from under the
# aim to 0.800 ns in the first build with stage gates.
set limit 1.0
set aim [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition [expr {$aim - $::env(ECO_AIM_GUARD)}] [current_design]
report_check_types -max_slew -violators > $build/eco/electrical_repaired.txt
set_max_transition $limit [current_design]
set margin_nets {}
set report [open $build/eco/electrical_repaired.txt]
while {[gets $report line] >= 0} {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  dict set margin_nets [[$iterm getNet] getName] [get_nets -of_objects [get_pins $pin]]
}
close $report
set upsized 0
set margin_buffers 0
foreach name [lsort [dict keys $margin_nets]] {
  set net [$block findNet $name]
  set loads [get_pins -of_objects [dict get $margin_nets $name] -filter "direction == input"]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_([124])$} $master]} {
      replace_cell [$inst getName] $::env(ECO_LOAD_BUFFER)
      incr upsized
    } elseif {![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      incr margin_buffers
      insert_buffer -buffer_cell $::env(ECO_MARGIN_BUFFER) -load_pins $loads \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                        [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name eco_margin_$margin_buffers -net_name eco_margin_net_$margin_buffers
    }
  }
}
report_figure $file "nets over the aim of $aim ns" [dict size $margin_nets]
report_figure $file "buffers added for the aim" $margin_buffers
report_figure $file "buffers sized up at load pins" $upsized
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.0
}
hold_guard on
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
hold_guard off

# Hold leftovers
# On trial build H1, repair_timing -hold stopped with RSZ-0064 and left a
# scan link between two units at -0.047 ns, inserting and removing buffers
# on it in every pass. Each endpoint still under zero gets a delay cell
# ahead of its pin, where its setup slack can take it.
set hold_cells 0
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} {
    break
  }
  foreach name $pins {
    set setup [find_timing_paths -path_delay max -to [get_pins $name] -corner slow]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < $::env(ECO_HOLD_SETUP_GUARD)} {
      puts "eco: hold endpoint $name left, setup slack under $::env(ECO_HOLD_SETUP_GUARD) ns"
      continue
    }
    incr hold_cells
    lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $name] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                      [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
  }
}
report_figure $file "hold delay cells" $hold_cells

report_timing_figures $file "repaired"
report_electrical $file "repaired"

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# Cells that exist unchanged stay where they are, so only cells that the
# repair added or resized are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
report_figure $file "added cells" $added
report_figure $file "resized cells" $resized

# ---------------------------------------------------------------------------
# Routing of changed nets
# ---------------------------------------------------------------------------

# The trunk nets are routed afresh too. On run P6 the router rewrote the
# untouched pix_clk trunk and dropped its segment from the pin.
set changed 0
dict for {name pins} [net_signatures] {
  set net [$block findNet $name]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins
      && [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
report_figure $file "rerouted nets" $changed

global_route -end_incremental
detailed_route -output_drc $build/eco/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

set antenna_rounds 0
while {[check_antennas -report_file $build/eco/antenna.txt] > 0 && $antenna_rounds < 5} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
  detailed_route -output_drc $build/eco/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  incr antenna_rounds
}
global_connect

report_figure $file "router violations" [drt::detailed_route_num_drvs]
report_figure $file "antenna rounds" $antenna_rounds
report_figure $file "antenna nets" [check_antennas]
report_size $file
report_figure $file "run time" [expr {[clock seconds] - $start}] s
close $file

write_db $build/eco/$top.odb

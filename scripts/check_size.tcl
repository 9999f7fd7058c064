# ---------------------------------------------------------------------------
# check_size.tcl    Placed cell count by kind and utilization
# ---------------------------------------------------------------------------

# The placed count is held to the estimate and band of release 2.0 in the
# specification, section 10.5. The floorplan rounds the core to whole sites
# and rows, which moves the starting utilization by well under half a point.
set estimate_cells   39000
set cell_tolerance   0.02
set start_target     45.0
set start_tolerance  0.5
set expected_macros  10

set failures {}
foreach name {ODB NETLIST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    lappend failures "input $name is missing"
  }
}
if {[llength $failures]} {
  puts [join $failures \n]
  puts "SIZE FAIL"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Kinds in the order of the tables
set kinds {
  logic    "logic and flops"
  mapping  "buffers left by mapping"
  tie      "tie cells"
  repair   "repair and port buffers"
  hold     "hold buffers"
  clock    "clock buffers, gates, loads"
  hop      "scan hop buffers"
  antenna  "antenna diodes"
  other    "other"
}
foreach {kind label} $kinds {
  set synth_count($kind)  0
  set placed_count($kind) 0
}

# ---------------------------------------------------------------------------
# Synthesised netlist
# ---------------------------------------------------------------------------

set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] $master
  }
}

proc synth_kind {master} {
  set name [$master getName]
  if {[string match sg13g2_tie* $name]} {
    return tie
  }
  if {[string match sg13g2_slgcp* $name]} {
    return clock
  }
  if {[string match sg13g2_buf_* $name]} {
    return mapping
  }
  return logic
}

set synth_cells 0
set synth_area  0.0
set synth_buffer_area 0.0
set synth_names {}
set units {}
array set unit_count {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> name instance]} {
    continue
  }
  if {![dict exists $masters $name]} {
    continue
  }
  set master [dict get $masters $name]
  if {[$master isBlock]} {
    continue
  }
  set instance [string trimleft $instance \\]
  set kind [synth_kind $master]
  dict set synth_names $instance [list $name $kind]
  incr synth_cells
  incr synth_count($kind)
  set synth_area [expr {$synth_area + [area_um2 $master]}]
  if {$kind eq "mapping"} {
    set synth_buffer_area [expr {$synth_buffer_area + [area_um2 $master]}]
  }

  set unit [expr {[string first . $instance] > 0 ? [lindex [split $instance .] 0] : "(top)"}]
  set column [expr {$kind eq "logic" && [$master isSequential] ? "flop" : $kind}]
  if {$unit ni $units} {
    lappend units $unit
  }
  incr unit_count($unit,$column)
  incr unit_count($unit,total)
}
close $netlist

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Flow-made cells are known by the names that the tools give them. Fill,
# decap and well-tap cells are no part of the count or the area.
set clock_names  {clkbuf* clknet* clkload* clock_* *_buffer}
set repair_names {place* rebuffer* split* wire* fanout* load_slew* max_cap* gain* clone*
                  input* output* *_input* eco_margin*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set cells       0
set cell_area   0.0
set macros      0
set macro_area  0.0
set unplaced    0
set physical    0
set scan_swaps  0
set resized     0
set unknown     {}
set tie_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_um2 $master]}]

  set name      [string map {\\ {}} [$inst getName]]
  set cell_type [$master getName]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    set kind antenna
  } elseif {[string match sg13g2_tie* $cell_type]} {
    set kind tie
    set tie_area [expr {$tie_area + [area_um2 $master]}]
  } elseif {[dict exists $synth_names $name]} {
    lassign [dict get $synth_names $name] synth_type kind
    if {$synth_type ne $cell_type} {
      if {[string match sg13g2_dfrbpq* $synth_type] && [string match sg13g2_sdfrbpq* $cell_type]} {
        incr scan_swaps
      } else {
        incr resized
      }
    }
  } elseif {[string match hold* $name] || [string match eco_hold_* $name]} {
    set kind hold
  } elseif {[string match scan_hop_* $name]} {
    set kind hop
  } elseif {[string match sg13g2_slgcp* $cell_type] || [matches $name $clock_names]} {
    set kind clock
  } elseif {[matches $name $repair_names]} {
    set kind repair
  } else {
    set kind other
    lappend unknown "$name ($cell_type)"
  }
  incr placed_count($kind)
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# The floorplan sizes the core after it has removed the buffers left by
# mapping and added the tie cells that share constant loads, and records
# that area with the block. It must lie between the netlist's area without
# its buffers and that area with every placed tie cell added.
set record [odb::dbDoubleProperty_find $block synth_cell_area]
if {$record eq "NULL"} {
  lappend failures "the database holds no synthesised cell area from the floorplan"
  set start_area 0.0
} else {
  set start_area [$record getValue]
  set lowest  [expr {$synth_area - $synth_buffer_area - 1.0}]
  set highest [expr {$synth_area - $synth_buffer_area + $tie_area + 1.0}]
  if {$start_area < $lowest || $start_area > $highest} {
    lappend failures [format "the floorplan's cell area %.0f um2 does not match the netlist (%.0f to %.0f um2)" \
      $start_area $lowest $highest]
  }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set start_pct  [expr {100.0 * ($start_area + $macro_area) / $core_area}]
set final_pct  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low_cells  [expr {round($estimate_cells * (1 - $cell_tolerance))}]
set high_cells [expr {round($estimate_cells * (1 + $cell_tolerance))}]

puts [format "%-36s %12.2f x %.2f um" "core" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "%-36s %12.0f um2" "core area" $core_area]
puts [format "%-36s %12.0f um2" "synthesised cell area (netlist)" $synth_area]
puts [format "%-36s %12.0f um2" "cell area sized by the floorplan" $start_area]
puts [format "%-36s %12d" "macros" $macros]
puts [format "%-36s %12.0f um2" "macro area" $macro_area]
puts [format "%-36s %12.0f um2" "placed cell area" $cell_area]
puts [format "%-36s %12d" "fill, decap and well-tap cells" $physical]
puts [format "%-36s %12d" "unplaced instances" $unplaced]
puts [format "%-36s %12.2f %%" "starting utilization" $start_pct]
puts [format "%-36s %12.2f %%" "utilization as placed" $final_pct]
puts ""

# Synthesised cells by unit
puts [format "%-16s %8s %8s %6s %6s %8s %8s" unit logic flops gates ties buffers cells]
foreach unit [lsort $units] {
  set row {}
  foreach column {logic flop clock tie mapping total} {
    lappend row [expr {[info exists unit_count($unit,$column)] ? $unit_count($unit,$column) : 0}]
  }
  puts [format "%-16s %8d %8d %6d %6d %8d %8d" $unit {*}$row]
}
puts ""

# Placed cells by kind against synthesis
puts [format "%-30s %10s %10s %10s" kind synthesis placed growth]
foreach {kind label} $kinds {
  puts [format "%-30s %10d %10d %+10d" $label $synth_count($kind) $placed_count($kind) \
    [expr {$placed_count($kind) - $synth_count($kind)}]]
}
puts [format "%-30s %10d %10d %+10d" total $synth_cells $cells [expr {$cells - $synth_cells}]]
puts [format "%-30s %21d" "  flops scan-replaced" $scan_swaps]
puts [format "%-30s %21d" "  cells resized" $resized]
puts ""
puts [format "%-36s %12s" "placed cells allowed" "$low_cells to $high_cells"]
puts [format "%-36s %12s %%" "starting utilization allowed" \
  [format "%.1f to %.1f" [expr {$start_target - $start_tolerance}] [expr {$start_target + $start_tolerance}]]]

# An unknown cell means the kind table no longer accounts for the count
foreach cell [lrange $unknown 0 19] {
  puts "  not classified: $cell"
}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] placed cells fit no kind"
}
if {$synth_cells == 0} {
  lappend failures "no standard cell of the kit found in $::env(NETLIST)"
}
if {$cells == 0} {
  lappend failures "no standard cell in the layout"
}
if {$unplaced} {
  lappend failures "$unplaced instances are not placed"
}
if {$macros != $expected_macros} {
  lappend failures "$macros macros placed, $expected_macros expected"
}
if {$cells < $low_cells || $cells > $high_cells} {
  lappend failures "$cells placed cells, outside $low_cells to $high_cells"
}
if {abs($start_pct - $start_target) > $start_tolerance} {
  lappend failures [format "starting utilization %.2f %% is not %.1f %%" $start_pct $start_target]
}
foreach failure $failures {
  puts $failure
}
if {[llength $failures]} {
  puts "SIZE FAIL"
  exit 1
}
puts "SIZE PASS"

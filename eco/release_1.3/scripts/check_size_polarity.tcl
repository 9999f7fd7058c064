# ---------------------------------------------------------------------------
# check_size_polarity.tcl    Polarity ECO size against its start layout
# ---------------------------------------------------------------------------

# The band and the starting utilization are the specification's, section
# 10, with the same figures as check_size.tcl.
set estimate_cells   38700
set cell_tolerance   0.02
set start_target     45.0
set start_tolerance  0.5
set expected_macros  10

set failures {}

proc finish {} {
  global failures
  foreach failure $failures {
    puts $failure
  }
  if {[llength $failures]} {
    puts "SIZE FAIL"
    exit 1
  }
  puts "SIZE PASS"
}

foreach name {ODB START_ODB NETLIST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    lappend failures "input $name is missing"
  }
}
if {[llength $failures]} {
  finish
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Each layout goes into a database of its own, so that both stay open
proc read_block {path} {
  global failures
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    lappend failures "cannot read a block from $path"
    finish
  }
  return [[$db getChip] getBlock]
}

set block       [read_block $::env(ODB)]
set start_block [read_block $::env(START_ODB)]
set dbu         [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# Standard cells and units of the patched synthesis
set netlist_cells 0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*sg13g2_\w+\s+\\?(\S+)\s*\($} $line -> name]} {
    set patched($name) 1
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    set units($unit) 1
    incr netlist_cells
  }
}
close $netlist

# ---------------------------------------------------------------------------
# Start layout
# ---------------------------------------------------------------------------

set start_cells 0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  set start_master([$inst getName]) [$master getName]
  if {![$master isBlock]} {
    incr start_cells
  }
}

set core [$block getCoreArea]
set start_core [$start_block getCoreArea]
foreach corner {xMin yMin xMax yMax} {
  if {[$core $corner] != [$start_core $corner]} {
    lappend failures "the core differs from the start's"
    break
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set record [odb::dbDoubleProperty_find $start_block synth_cell_area]
if {$record eq "NULL"} {
  lappend failures "the start database holds no synthesised cell area from the floorplan"
  set start_area 0.0
} else {
  set start_area [$record getValue]
}

# ---------------------------------------------------------------------------
# Cells added by the ECO
# ---------------------------------------------------------------------------

# The cone copy names new registers as the patched netlist does and new
# gates and ties <unit>.polarity_<n>. insert_buffer appends a serial number
# to the names that the ECO gives its keep, margin and leaf delay buffers.
set kinds {
  register  "registers of the patched netlist"
  cone      "copied cone gates"
  clock     "clock leaf buffers and delays"
  keep      "keep buffers of start cells"
  margin    "slew margin buffers"
  repair    "repair buffers"
  hold      "hold buffers"
  antenna   "antenna diodes"
  unknown   "fitting no kind"
}
foreach {kind label} $kinds {
  set added($kind) 0
}

proc added_kind {name master} {
  global patched units
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return antenna
  }
  if {[$master isBlock]} {
    return unknown
  }
  if {[info exists patched($name)]} {
    return register
  }
  if {[regexp {^(\w+)\.polarity_(tie_)?[0-9]+$} $name -> unit] && [info exists units($unit)]} {
    return cone
  }
  if {[regexp {^clock_polarity_leaf_[0-9]+_(buffer|delay[0-9]+)$} $name]} {
    return clock
  }
  if {[regexp {^polarity_keep_[0-9]+$} $name]} {
    return keep
  }
  if {[regexp {^polarity_margin_[0-9]+$} $name]} {
    return margin
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(wire|load_slew|max_cap|fanout|split|rebuffer|clone|gain)[0-9]+$} $name]} {
    return repair
  }
  return unknown
}

set cells       0
set cell_area   0.0
set macros      0
set macro_area  0.0
set unplaced    0
set resized     0
set unknown     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[is_physical $master]} {
    continue
  }
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }

  set name [$inst getName]
  if {[info exists start_master($name)]} {
    if {$start_master($name) ne [$master getName]} {
      incr resized
    }
    unset start_master($name)
    continue
  }
  set name [string map {\\ {}} $name]
  set kind [added_kind $name $master]
  incr added($kind)
  if {$kind eq "unknown"} {
    lappend unknown "$name ([$master getName])"
  }
}

# Start cells not met in the ECO's layout are the removed ones
set removed [array size start_master]
set added_total 0
foreach {kind label} $kinds {
  incr added_total $added($kind)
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
puts [format "%-36s %12.0f um2" "start cell area from the floorplan" $start_area]
puts [format "%-36s %12d" "macros" $macros]
puts [format "%-36s %12.0f um2" "macro area" $macro_area]
puts [format "%-36s %12.0f um2" "placed cell area" $cell_area]
puts [format "%-36s %12d" "unplaced instances" $unplaced]
puts [format "%-36s %12.2f %%" "starting utilization" $start_pct]
puts [format "%-36s %12.2f %%" "utilization as placed" $final_pct]
puts ""

# Changes against the start
puts [format "%-44s %8s" "change against the start" cells]
foreach {kind label} $kinds {
  puts [format "%-44s %8d" "added, $label" $added($kind)]
}
puts [format "%-44s %8d" "added in total" $added_total]
puts [format "%-44s %8d" "start cells removed" $removed]
puts [format "%-44s %8d" "start cells resized" $resized]
puts ""
puts [format "%-24s %10s %10s %8s" "" start ECO change]
puts [format "%-24s %10d %10d %+8d" "placed standard cells" $start_cells $cells [expr {$cells - $start_cells}]]
puts ""
puts [format "%-36s %12s" "placed cells allowed" "$low_cells to $high_cells"]
puts [format "%-36s %12s %%" "starting utilization allowed" \
  [format "%.1f to %.1f" [expr {$start_target - $start_tolerance}] [expr {$start_target + $start_tolerance}]]]

foreach cell [lrange $unknown 0 19] {
  puts "added cell $cell fits no kind"
}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] added cells fit no kind"
}
if {$netlist_cells == 0} {
  lappend failures "no standard cell of the kit found in $::env(NETLIST)"
}
if {$start_cells == 0 || $cells == 0} {
  lappend failures "no standard cell in one of the layouts"
}
if {$added_total == 0} {
  lappend failures "the ECO's layout adds no cell to the start"
}
if {$added(register) + $added(cone) == 0} {
  lappend failures "no cell of the patched netlist was copied"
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
finish

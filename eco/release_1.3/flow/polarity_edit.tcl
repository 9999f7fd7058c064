# ---------------------------------------------------------------------------
# polarity_edit.tcl    Shared procs of the polarity ECO stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

proc is_register_master {name} {
  return [regexp {^sg13g2_(s?df|dl[hl])} $name]
}

proc is_state_master {master} {
  return [expr {[$master isBlock] || [is_register_master [$master getName]]
                || [$master getName] eq $::env(CLOCK_GATE)}]
}

proc is_fill {inst} {
  return [[$inst getMaster] isFiller]
}

# ---------------------------------------------------------------------------
# Start database
# ---------------------------------------------------------------------------

# The start database is read into a second database, so that every step
# compares with it and a failed step restarts from its own input.
proc start_block {} {
  if {![info exists ::start_db]} {
    set ::start_db [odb::dbDatabase_create]
    odb::read_db $::start_db $::env(POLARITY_START)
  }
  return [[$::start_db getChip] getBlock]
}

# Each net is known by its pins with their cells' masters and places, as in
# the frozen eco stage, so a net whose pins were added, removed, resized or
# moved differs from its start.
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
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

# Nets of the block that are new or whose pins differ from the start
proc changed_nets {} {
  set before [net_signatures [start_block]]
  set changed {}
  dict for {name pins} [net_signatures [ord::get_db_block]] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Instances that the start database does not hold with the same master
proc added_insts {} {
  set start [start_block]
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set old [$start findInst [$inst getName]]
    if {$old eq "NULL" || [[$old getMaster] getName] ne [[$inst getMaster] getName]} {
      if {![is_fill $inst]} {
        lappend added $inst
      }
    }
  }
  return $added
}

# Resized start cells
proc resized_start_cells {} {
  set start [start_block]
  set resized {}
  foreach inst [added_insts] {
    set old [$start findInst [$inst getName]]
    if {$old ne "NULL"} {
      lappend resized [list $inst [[$old getMaster] getName]]
    }
  }
  return $resized
}

# New registers with the clock gate or port of their unit, as the cones
# step recorded them
proc new_registers {} {
  set found {}
  foreach inst [added_insts] {
    set property [odb::dbStringProperty_find $inst polarity_clock]
    if {$property ne "NULL"} {
      lappend found $inst [$property getValue]
    }
  }
  return $found
}

proc unit_clock_net {source} {
  set block [ord::get_db_block]
  set gate  [$block findInst $source]
  if {$gate ne "NULL"} {
    return [[$gate findITerm GCLK] getNet]
  }
  return [[$block findBTerm $source] getNet]
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# A start cell that a repair sized up keeps the larger master only where it
# fits at its own place once the fill under it is cleared. Any other gets its
# start master back and a buffer beside it for all its loads, because
# legalizing it as a new cell would move it off its frozen place.
proc keep_start_places {} {
  set block    [ord::get_db_block]
  set resized  [resized_start_cells]
  set restored 0
  if {![llength $resized]} {
    return 0
  }

  set blocked {}
  foreach entry $resized {
    lassign $entry inst master
    set box [$inst getBBox]
    set in_row 0
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area yMin] == [$box yMin] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
        set in_row 1
        break
      }
    }
    if {!$in_row} {
      dict set blocked $inst 1
    }
  }
  set fill_under {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set other_box [$other getBBox]
    foreach entry $resized {
      set inst [lindex $entry 0]
      if {$other eq $inst} {
        continue
      }
      set box [$inst getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        if {[is_fill $other]} {
          dict lappend fill_under $inst $other
        } else {
          dict set blocked $inst 1
        }
      }
    }
  }

  foreach entry $resized {
    lassign $entry inst master
    set name [$inst getName]
    if {![dict exists $blocked $inst]} {
      if {[dict exists $fill_under $inst]} {
        foreach fill [dict get $fill_under $inst] {
          odb::dbInst_destroy $fill
        }
      }
      puts "keep_start_places: $name keeps [[$inst getMaster] getName] in place"
      continue
    }
    puts "keep_start_places: $name does not fit as [[$inst getMaster] getName], back to $master and buffered"
    replace_cell $name $master
    set output [net_driver_of $inst]
    if {$output eq "NULL"} {
      continue
    }
    set net   [$output getNet]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    incr restored
    insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -load_pins $loads -location [location_microns $inst] \
      -buffer_name polarity_keep_$restored -net_name polarity_keep_net_$restored
  }
  return $restored
}

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------

proc distance {inst other} {
  lassign [$inst getLocation] x0 y0
  lassign [$other getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc location_microns {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Fill cells that overlap any of the windows (x0 y0 x1 y1) are removed
proc clear_fill {windows} {
  set cleared 0
  foreach fill [[ord::get_db_block] getInsts] {
    if {![[$fill getMaster] isFiller]} {
      continue
    }
    set box [$fill getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $fill
        incr cleared
        break
      }
    }
  }
  return $cleared
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# Fill is cleared around each given cell, every other cell is locked, and
# only the given cells are legalized. Each locked cell gets its own status
# back, so trunk cells and delay buffers stay FIRM.
proc legalize {insts} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set row_y [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {round($::env(POLARITY_FILL_CLEARANCE) * $dbu)}]
  # Start cells among them are cleared around but stay locked
  set movable {}
  foreach inst $insts {
    if {[[start_block] findInst [$inst getName]] eq "NULL"} {
      dict set movable $inst 1
    }
  }

  set windows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    lappend windows [list [expr {$x - $reach - $width}] [expr {$y - $row_y}] \
                          [expr {$x + $reach + 2 * $width}] [expr {$y + 2 * $row_y}]]
  }
  set cleared [clear_fill $windows]

  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable $inst] || [$inst getPlacementStatus] in {NONE UNPLACED LOCKED}} {
      continue
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  foreach inst [dict keys $movable] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  global_connect
  return $cleared
}

# ---------------------------------------------------------------------------
# Buffered copies of a net
# ---------------------------------------------------------------------------

# A net and every net below it through buffers carry one signal. A new load
# goes on the copy whose driver lies nearest to it and that still has room
# under the fanout limit.
proc buffered_copies {net} {
  set copies [list $net]
  set front  [list $net]
  while {[llength $front]} {
    set front [lassign $front current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
          lappend front [$output getNet]
        }
      }
    }
  }
  return $copies
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc nearest_copy {net iterm} {
  set best NULL
  set best_distance 0
  foreach copy [buffered_copies $net] {
    set driver [net_driver $copy]
    if {$driver eq "NULL" || [load_count $copy] >= $::env(POLARITY_MAX_FANOUT)} {
      continue
    }
    set span [distance [$iterm getInst] [$driver getInst]]
    if {$best eq "NULL" || $span < $best_distance} {
      set best $copy
      set best_distance $span
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Repair scope
# ---------------------------------------------------------------------------

proc net_scope {names} {
  set scope {}
  foreach name $names {
    dict set scope $name 1
  }
  return $scope
}

# Every other signal net is held with dont_touch, so that the repairs act
# only on the nets in scope and on the paths through them. The held nets
# are returned, to be released after the repair.
proc hold_other_nets {scope} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $scope [$net getName]] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# Pins over their slew, capacitance or fanout limit on the nets in scope
proc scoped_violators {scope path} {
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

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Nets with a routing rule, which are the clock trunk nets
proc trunk_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc drop_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Signal and clock nets of two or more pins without wires
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc report_routing {file violations open_nets} {
  report_figure $file "router violations" $violations
  report_figure $file "nets without wires" [llength $open_nets]
  report_size $file
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# Unchanged nets keep the start database's extracted parasitics. A copy of
# each corner's SPEF without the changed and removed nets is read, and the
# changed nets are then estimated from placement. Names are compared
# without their escapes, since the SPEF escapes the dots as well.
proc read_start_parasitics {skip} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    dict set names [string map {\\ {}} [$net getName]] 1
  }
  foreach name $skip {
    dict unset names [string map {\\ {}} $name]
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set source [open $::env(POLARITY_START_SPEF)_$corner.spef]
    set path   $::env(POLARITY_WORK)/start_$corner.spef
    set target [open $path w]
    set keep 1
    array unset index
    while {[gets $source line] >= 0} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> number name]} {
        set index(*$number) [string map {\\ {}} $name]
      } elseif {[regexp {^\*D_NET (\S+)} $line -> reference]} {
        if {![info exists index($reference)]} {
          set index($reference) [string map {\\ {}} $reference]
        }
        set keep [dict exists $names $index($reference)]
      }
      if {$keep} {
        puts $target $line
      }
      if {[string match {\*END*} $line]} {
        set keep 1
      }
    }
    close $source
    close $target
    read_spef -corner $corner $path
  }

  # read_spef replaces the corner's parasitics whole, the estimate included,
  # and leaves the changed nets without wires, so each is estimated again on
  # its own. The full estimate above stays, because it sets the placement
  # estimate for the nets that the repairs edit.
  foreach name $skip {
    if {[$block findNet $name] ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net $name]
    }
  }
}

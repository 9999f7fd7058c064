# ---------------------------------------------------------------------------
# clock_trim.tcl    Clock tree buffers trimmed to the sink slew aim
# ---------------------------------------------------------------------------

# After cells are replaced or removed, one estimate left clock pin slews up
# to 80 ps and hold slack up to 0.19 ns off a fresh read of the same
# database. A timing update and a second estimate agree with the fresh read.
proc trim_update {} {
  estimate_parasitics -placement
  sta::worst_slack -max
  estimate_parasitics -placement
}

proc trim_worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ---------------------------------------------------------------------------
# Tree below the pixel clock
# ---------------------------------------------------------------------------

# Repeaters and clock gates below the pix_clk port, through every gate, and
# the repeaters that drive no net, which are the tree builder's dummy loads
set trim_cells   {}
set trim_dummies {}
set front [list [[[ord::get_db_block] findBTerm pix_clk] getNet]]
while {[llength $front]} {
  set front [lassign $front net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_repeater $inst] || ([[$inst getMaster] getName] eq $::env(CLOCK_GATE) && \
        [[$iterm getMTerm] getName] eq "CLK")} {
      set out [output_net $inst]
      if {$out eq "NULL"} {
        lappend trim_dummies $inst
      } else {
        lappend trim_cells $inst
        lappend front $out
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Dummy loads
# ---------------------------------------------------------------------------

# The tree builder loads light leaves to match their heavier neighbours.
# Removed from the release tree, they saved 0.55 mW and moved no unit's
# register skew by more than 13 ps.
foreach inst $trim_dummies {
  odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------------------
# Leaf buffers
# ---------------------------------------------------------------------------

# Load pins of a buffer whose loads are all register clock pins or buffers
# already taken, else nothing
proc trim_leaf_pins {inst taken} {
  set pins {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[is_repeater $load] && ![dict exists $taken $load] || [$master isBlock] || \
        [$master getName] eq $::env(CLOCK_GATE)} {
      return {}
    }
    lappend pins [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# Buffers of the last CLOCK_TRIM_LEVELS levels above the registers take the
# smallest of CTS_BUFFERS. A whole level changes at once, so that every
# branch gains about the same delay. Fixed cells (trunk, delay buffers),
# buffers ahead of a gate and SRAM clock branches keep their size.
set trim_sizes [lmap name $::env(CTS_BUFFERS) {[ord::get_db] findMaster $name}]
set trim_taken {}
for {set level 0} {$level < $::env(CLOCK_TRIM_LEVELS)} {incr level} {
  set found {}
  foreach inst $trim_cells {
    set rank [lsearch $trim_sizes [$inst getMaster]]
    if {$rank <= 0 || [dict exists $trim_taken $inst] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set pins [trim_leaf_pins $inst $trim_taken]
    if {[llength $pins]} {
      dict set found $inst [list $rank $pins]
    }
  }
  dict for {inst entry} $found {
    dict set trim_taken $inst $entry
    $inst swapMaster [lindex $trim_sizes 0]
  }
}

# A buffer with a load pin over CLOCK_TRIM_SLEW at the slow corner goes one
# size up, never beyond its own. The aim lies below SINK_SLEW_MAX because
# routed clock pins of the release run read up to 53 ps above the estimate.
for {set step 0} {$step <= [llength $trim_sizes] * $::env(CLOCK_TRIM_LEVELS)} {incr step} {
  trim_update
  set changed 0
  dict for {inst entry} $trim_taken {
    lassign $entry rank pins
    set now [lsearch $trim_sizes [$inst getMaster]]
    if {$now < $rank && [trim_worst_slew $pins] > $::env(CLOCK_TRIM_SLEW)} {
      $inst swapMaster [lindex $trim_sizes [expr {$now + 1}]]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# ---------------------------------------------------------------------------
# SRAM clock advance
# ---------------------------------------------------------------------------

# Registers now arrive later. Where an SRAM clock runs more than its most
# advance ahead of its unit's registers, a DELAY_BUFFER goes ahead of the
# buffer that drives the SRAM clock pin alone, which keeps driving the long
# wire to the macro.
proc trim_advances {} {
  set advances {}
  foreach inst $::trim_cells {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE)} {
      continue
    }
    set net [output_net $inst]
    set macros [tree_sinks $net macros]
    if {[llength $macros]} {
      set mean [mean_arrival [tree_sinks $net]]
      foreach pin $macros {
        dict set advances $pin [expr {$mean - [arrival $pin]}]
      }
    }
  }
  return $advances
}

proc trim_branch_buffer {iterm} {
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    } elseif {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
      return NULL
    }
  }
  if {$driver eq "NULL" || ![is_repeater $driver]} {
    return NULL
  }
  return $driver
}

set trim_delays 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  dict for {pin advance} [trim_advances] {
    if {$advance <= [lindex [advance_bounds [regsub {/[^/]+$} $pin ""]] 1]} {
      continue
    }
    set branch [trim_branch_buffer [sta::sta_to_db_pin [sta::find_pin $pin]]]
    if {$branch eq "NULL"} {
      continue
    }
    set input [$branch findITerm A]
    set feed  [$input getNet]
    incr trim_delays
    set name   clock_advance_$trim_delays
    set master [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
    set buffer [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
    $buffer setLocation {*}[$branch getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    set changed 1
  }
  if {!$changed} {
    break
  }
  trim_update
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set trim_masters {}
dict for {inst entry} $trim_taken {
  dict incr trim_masters [[$inst getMaster] getName]
}
set trim_registers {}
foreach pin [tree_sinks [[[ord::get_db_block] findBTerm pix_clk] getNet]] {
  set inst [[ord::get_db_block] findInst [regsub {/[^/]+$} $pin ""]]
  if {[[$inst getMaster] getName] ne $::env(ANTENNA_DIODE)} {
    lappend trim_registers [sta::find_pin $pin]
  }
}
set trim_worst [trim_worst_slew $trim_registers]
set trim_advances [trim_advances]
puts "clock_trim: [llength $trim_dummies] dummy loads removed"
puts "clock_trim: [dict size $trim_taken] buffers trimmed, now $trim_masters"
puts [format "clock_trim: worst register clock pin %.3f ns" $trim_worst]
puts "clock_trim: $trim_delays SRAM clock delay buffers"
dict for {pin advance} $trim_advances {
  set macro [regsub {/[^/]+$} $pin ""]
  lassign [advance_bounds $macro] least most
  set capture [expr {[mean_arrival [dict get $capture_regs $macro]] - [arrival $pin]}]
  puts [format "clock_trim: %s advance %.3f ns, %.3f ns on its read data registers" $pin $advance $capture]
  if {$advance < $::env(ADVANCE_MIN) || $advance > $most || $capture < $least} {
    error [format "clock_trim: %s advance %.3f ns outside %.2f to %.2f ns, or %.3f ns on its read data registers under %.2f ns" \
      $pin $advance $::env(ADVANCE_MIN) $most $capture $least]
  }
}

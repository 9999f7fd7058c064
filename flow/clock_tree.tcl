# ---------------------------------------------------------------------------
# clock_tree.tcl    Clock tree walks shared by the stages
# ---------------------------------------------------------------------------

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register clock pins below a net, through the tree's buffers, inverters
# and bank gates, or with kind "macros" the macro clock pins
proc tree_sinks {net {kind registers}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $inst] || [$master getName] eq $::env(CLOCK_GATE)} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend sinks {*}[tree_sinks $out $kind]
      }
    } elseif {[$master isBlock] == ($kind eq "macros")} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# Clock gates whose CLK is on a net or below it through repeaters
proc gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend gates {*}[gates_below $out]
      }
    } elseif {[[$inst getMaster] getName] eq $::env(CLOCK_GATE) && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  return $gates
}

# A unit gate is clocked from the pix_clk port through buffers only and
# belongs on the trunk. A bank gate is clocked from a unit gate's GCLK, or
# from another bank gate's, and is a leaf of that unit's tree. The result
# maps each unit gate to the bank gates below it.
proc gate_kinds {} {
  set block [ord::get_db_block]
  set units {}
  set classified {}
  foreach unit [gates_below [[$block findBTerm pix_clk] getNet]] {
    set banks {}
    set pending [list $unit]
    while {[llength $pending]} {
      set pending [lassign $pending gate]
      foreach bank [gates_below [[$gate findITerm GCLK] getNet]] {
        lappend banks $bank
        lappend pending $bank
      }
    }
    dict set units $unit $banks
    foreach gate [concat [list $unit] $banks] {
      dict set classified $gate 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE) && ![dict exists $classified $inst]} {
      error "[$inst getName] is clocked neither from pix_clk nor from a unit gate"
    }
  }
  return $units
}

proc arrival {pin} {
  return [get_property [sta::find_pin $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Read data registers of a macro, through repair buffers on its DOUT nets.
# Every DOUT must land in a register with no logic between.
proc capture_pins {macro} {
  set pending {}
  foreach iterm [[[ord::get_db_block] findInst $macro] getITerms] {
    if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set pins {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend pending [output_net $inst]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins [$inst getName]/CLK
      } else {
        error "$macro DOUT reaches [$inst getName] ([[$inst getMaster] getName]) ahead of a register"
      }
    }
  }
  return [lsort -unique $pins]
}

# Least advance of an SRAM clock ahead of its read data registers and most
# advance ahead of its unit's registers
proc advance_bounds {macro} {
  set bounds [list $::env(ADVANCE_MIN) $::env(ADVANCE_MAX)]
  foreach {name least most} $::env(SRAM_ADVANCE) {
    if {$name eq $macro} {
      set bounds [list $least $most]
    }
  }
  return $bounds
}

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

# Register clock pins below a net, through the tree's buffers and
# inverters, or with kind "macros" the macro clock pins
proc tree_sinks {net {kind registers}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $inst]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend sinks {*}[tree_sinks $out $kind]
      }
    } elseif {[$master getName] eq $::env(CLOCK_GATE)} {
      continue
    } elseif {[$master isBlock] == ($kind eq "macros")} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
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

# ---------------------------------------------------------------------------
# polarity_clock.tcl    New registers on leaf nets of their unit's tree
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/clock_tree.tcl
source flow/polarity_edit.tcl

read_db $build/polarity/place/$top.odb
set ::clock_tree_built 1
read_constraints
routing_model
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $build/polarity/clock
set start [clock seconds]

# ---------------------------------------------------------------------------
# Leaf nets
# ---------------------------------------------------------------------------

# Nets below a unit gate through repeaters only, which carry at least one
# register clock pin. A bank gate's nets carry the bank's own enable and
# the gate's own net arrives about 0.7 ns early, so neither is taken.
proc leaf_nets {gate_net} {
  set leaves {}
  set front {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      lappend front [output_net [$iterm getInst]]
    }
  }
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend front [output_net $inst]
      } elseif {[is_register_master [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_arrival {iterm} {
  timing_update
  return [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc timing_update {} {
  estimate_parasitics -placement
  sta::worst_slack -max
  estimate_parasitics -placement
}

# A leaf buffer beside the register, fed from the given net, that clocks it
proc leaf_buffer {name master feed register} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  [$register findITerm CLK] connect $net
  return $buffer
}

# ---------------------------------------------------------------------------
# Connection
# ---------------------------------------------------------------------------

# The nearest leaf nets within POLARITY_LEAF_REACH that have room under the
# fanout limit are tried in turn, and the first whose arrival lies within
# BALANCE_STEP of the unit's mean is kept. Where none does, a buffer of the
# nearest leaf's kind is hung beside the register from that leaf's own
# feed, the first such feed with room.
set step      $::env(BALANCE_STEP)
set tries     $::env(POLARITY_LEAF_TRIES)
set rows      {}
set buffers   {}
set serial    0
foreach {inst source} [new_registers] {
  set clock    [$inst findITerm CLK]
  set gate_net [unit_clock_net $source]
  set sinks    [tree_sinks $gate_net]
  set mean     [mean_arrival $sinks]

  set candidates {}
  foreach net [leaf_nets $gate_net] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lappend candidates [list [distance $inst [$driver getInst]] $net]
  }
  set candidates [lsort -integer -index 0 $candidates]

  set chosen ""
  set tried 0
  foreach candidate $candidates {
    lassign $candidate span net
    if {$span > $::env(POLARITY_LEAF_REACH) * $dbu} {
      break
    }
    if {[load_count $net] >= $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    if {[incr tried] > $tries} {
      break
    }
    $clock connect $net
    set value [clock_arrival $clock]
    if {abs($value - $mean) <= $step} {
      set chosen [list [$net getName] $value $span]
      break
    }
    $clock disconnect
  }

  if {$chosen eq ""} {
    set best ""
    set tried 0
    foreach candidate $candidates {
      set leaf   [lindex $candidate 1]
      set driver [[net_driver $leaf] getInst]
      set feed   [[$driver findITerm A] getNet]
      if {[load_count $feed] >= $::env(CTS_CLUSTER_SIZE)} {
        continue
      }
      if {[incr tried] > $tries} {
        break
      }
      set buffer [leaf_buffer clock_polarity_leaf_[incr serial] [$driver getMaster] $feed $inst]
      set value  [clock_arrival $clock]
      set offset [expr {abs($value - $mean)}]
      if {$best eq "" || $offset < [lindex $best 0]} {
        set best [list $offset $feed [$driver getMaster]]
      }
      set net [$clock getNet]
      $clock disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      if {$offset <= $step} {
        break
      }
    }
    lassign $best offset feed master
    set name   clock_polarity_leaf_$serial
    set buffer [leaf_buffer $name $master $feed $inst]
    lappend buffers $buffer
    legalize [list $buffer]
    set value [clock_arrival $clock]
    set chosen [list $name $value [distance $inst $buffer]]
  }
  lappend rows [list [$inst getName] $source $mean {*}$chosen]
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

timing_update
set file [open $out/report.txt w]
report_figure $file "new registers clocked" [llength $rows]
report_figure $file "new leaf buffers" [llength $buffers]
report_figure $file "run time" [expr {[clock seconds] - $start}] s
puts $file ""
puts $file [format "%-40s %-26s %8s %8s %8s %8s  %s" register "unit gate" mean_ns clock_ns offset_ns span_um "leaf net"]
set worst 0.0
foreach row $rows {
  lassign $row name source mean net value span
  set value [arrival $name/CLK]
  set offset [expr {$value - $mean}]
  set worst [expr {max($worst, abs($offset))}]
  puts $file [format "%-40s %-26s %8.3f %8.3f %+8.3f %8.1f  %s" $name $source $mean $value $offset \
    [expr {double($span) / $dbu}] $net]
}
close $file
if {$worst > $step} {
  error "clock: a new register lies [format %.3f $worst] ns from its unit's mean"
}

write_db $out/$top.odb

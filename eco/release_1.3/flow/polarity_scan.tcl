# ---------------------------------------------------------------------------
# polarity_scan.tcl    New registers stitched into the nearest chain
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/clock_tree.tcl
source flow/polarity_edit.tcl

read_db $build/polarity/clock/$top.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $build/polarity/scan
set start [clock seconds]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Each chain is traced from its scan_in port through the scan inputs, the
# hop buffers and the hold buffers, as a list of flops in shift order.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [output_net $inst]]
    }
  }
  return $found
}

proc trace_chain {index} {
  set net   [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $flops
}

set ring_registers {}
foreach pin [tree_sinks [[$block findBTerm ring_clk] getNet]] {
  dict set ring_registers [regsub {/[^/]+$} $pin ""] 1
}
proc domain {inst} {
  return [expr {[dict exists $::ring_registers [$inst getName]] ? "ring_clk" : "pix_clk"}]
}

set chains {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  dict set chains $index [trace_chain $index]
}
set before [lmap index [dict keys $chains] {llength [dict get $chains $index]}]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# A new flop goes between the two neighbours of its domain's chains whose
# link it lengthens least, never at a chain's ends.
set scan_enable [[$block findBTerm scan_en] getNet]
set stitched {}
foreach inst [added_insts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set best ""
  dict for {index flops} $chains {
    if {![llength $flops] || [domain [lindex $flops 0]] ne [domain $inst]} {
      continue
    }
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set previous [lindex $flops [expr {$position - 1}]]
      set next     [lindex $flops $position]
      set cost [expr {[distance $previous $inst] + [distance $inst $next] - [distance $previous $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
    }
  }
  if {$best eq ""} {
    error "scan: no chain of [domain $inst] for [$inst getName]"
  }
  lassign $best cost index position
  set flops [dict get $chains $index]
  set next  [lindex $flops $position]
  set link  [[$next findITerm SCD] getNet]
  set q     [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block [$inst getName]_scan]
  }
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [$q getNet]
  [$inst findITerm SCD] connect $link
  set enable [$inst findITerm SCE]
  set copy [nearest_copy $scan_enable $enable]
  $enable connect [expr {$copy eq "NULL" ? $scan_enable : $copy}]
  dict set chains $index [linsert $flops $position $inst]
  lappend stitched [list [$inst getName] $index $position [lindex $flops [expr {$position - 1}]] $next $cost]
}
global_connect

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set file [open $out/report.txt w]
report_figure $file "flops stitched" [llength $stitched]
report_figure $file "run time" [expr {[clock seconds] - $start}] s
puts $file ""
puts $file [format "%-8s %8s %8s" chain before after]
set index 0
foreach count $before {
  set now [llength [trace_chain $index]]
  puts $file [format "%-8d %8d %8d" $index $count $now]
  incr index
}
puts $file ""
foreach entry $stitched {
  lassign $entry name index position previous next cost
  puts $file [format "%-40s chain %d position %4d after %s before %s, %.1f um added" $name $index $position \
    [$previous getName] [$next getName] [expr {double($cost) / $dbu}]]
}
close $file

write_db $out/$top.odb

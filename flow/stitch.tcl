# ---------------------------------------------------------------------------
# stitch.tcl    Scan chains stitched by placed location
# ---------------------------------------------------------------------------

source flow/open.tcl

read_db $build/global_place/$top.odb
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Chain members
# ---------------------------------------------------------------------------

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Serpentine order in bands of five rows, west to east and back, so that
# each link of a chain joins neighbours.
proc serpentine {flops} {
  set band [expr {5 * 3780}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Chains 0 to 6 split the pix_clk flops in equal runs, chain 7 takes the
# ring_clk flops, so no chain crosses a domain.
set pix_flops  [serpentine [scan_flops pix_clk]]
set ring_flops [serpentine [scan_flops ring_clk]]
set pix_chains [expr {$::env(SCAN_CHAINS) - 1}]
set length     [expr {([llength $pix_flops] + $pix_chains - 1) / $pix_chains}]
set chains {}
for {set chain 0} {$chain < $pix_chains} {incr chain} {
  lappend chains [lrange $pix_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains $ring_flops

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

# A chain must not end on the first stage of a synchroniser, whose output
# may feed only the second stage. The last flop that is no first stage is
# moved to the end. The second stage of reset_sync is also named stage.
proc first_stage {inst} {
  set name [$inst getName]
  if {[string match {*_reset.stage\[1\]*} $name]} {
    return 0
  }
  return [string match *stage* $name]
}

proc chain_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "stitch: every flop of a chain is a synchroniser's first stage"
  }
  set last [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $last]]
}

set chain 0
foreach flops $chains {
  set flops [chain_end $flops]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$q getNet]
  }

  # The RTL drives scan_out from a tie cell until the chain replaces it
  set tied [$scan_out getNet]
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  $scan_out connect $previous
  odb::dbNet_destroy $tied

  lappend lengths [llength $flops]
  incr chain
}

# ---------------------------------------------------------------------------
# Scan hop buffers
# ---------------------------------------------------------------------------

# A hop between two flops far apart (across a macro, or at the end of a
# band) hangs a long wire on a Q pin that also drives the flop's functional
# loads. On run P5 one such hop of 508 um behind an sdfrbpq_1 gave nine
# pins 1.05 ns of slew at the slow corner once routed. A buffer beside the
# driving flop takes the hop, so that the Q pin sees a short stub and the
# long wire has a driver of its own.
set hop_limit [expr {round($::env(SCAN_HOP_LENGTH) * $dbu)}]
set hop_count 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [set net [$scd getNet]] eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $hop_limit} {
    continue
  }
  incr hop_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_HOP_BUFFER)] \
    scan_hop_$hop_count]
  $buffer setLocation $x0 $y0
  $buffer setPlacementStatus PLACED
  set hop_net [odb::dbNet_create $block scan_hop_${hop_count}_net]
  $scd disconnect
  $scd connect $hop_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $hop_net
}
global_connect

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set report [open $build/stitch/report.txt w]
puts $report [format "%-8s %8s" chain flops]
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
  puts $report [format "%-8d %8d" $chain [lindex $lengths $chain]]
}
puts $report ""
puts $report [format "%-24s %8d" "hop buffers" $hop_count]
close $report

write_db $build/stitch/$top.odb

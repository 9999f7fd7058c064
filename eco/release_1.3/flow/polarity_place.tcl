# ---------------------------------------------------------------------------
# polarity_place.tcl    New cells legalized among locked start cells
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/polarity_edit.tcl

read_db $build/polarity/cones/$top.odb

set block [ord::get_db_block]
set out   $build/polarity/place
set start [clock seconds]

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

set added   [added_insts]
set cleared [legalize $added]

# ---------------------------------------------------------------------------
# Loads on buffered nets
# ---------------------------------------------------------------------------

# A new load on a net that repair_design buffered (reset, scan enable,
# register outputs with a tree) moves to the copy nearest to it that has
# room, so the net's root keeps its fanout.
proc root_of {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set moved 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[load_count $net] <= $::env(POLARITY_MAX_FANOUT)} {
      continue
    }
    $iterm disconnect
    set copy [nearest_copy [root_of $net] $iterm]
    if {$copy eq "NULL"} {
      set copy $net
    } elseif {$copy ne $net} {
      incr moved
    }
    $iterm connect $copy
  }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set file [open $out/report.txt w]
report_figure $file "cells legalized" [llength $added]
report_figure $file "fill cells cleared" $cleared
report_figure $file "loads moved to buffered copies" $moved
report_figure $file "run time" [expr {[clock seconds] - $start}] s
close $file

write_db $out/$top.odb

# ---------------------------------------------------------------------------
# polarity_report.tcl    Extracted timing and changes of the ECO
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/clock_tree.tcl
source flow/polarity_edit.tcl

set mode $::env(POLARITY_MODE)
set out  $build/polarity/report
read_db $build/polarity/final/$top.odb
read_spef -corner slow $build/polarity/final/${top}_slow.spef
read_spef -corner fast $build/polarity/final/${top}_fast.spef

# The port budgets follow the mean clock arrival, so the constraints are
# read once the extracted tree is in place
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set file  [open $out/$mode.txt w]

# ---------------------------------------------------------------------------
# Timing and limits
# ---------------------------------------------------------------------------

report_timing_figures $file "extracted $mode"
report_figure $file "slew violations" [sta::max_slew_violation_count]
report_figure $file "capacitance violations" [sta::max_capacitance_violation_count]

# sta::max_fanout_violation_count crashes in this OpenROAD, so the fanout
# violators are counted from the report
utl::teeStringBegin
report_check_types -max_fanout -violators
set fanout [regexp -all -line {\(VIOLATED\)$} [utl::teeStringEnd]]
report_figure $file "fanout violations" $fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${mode}_electrical.txt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $out/${mode}_hold.txt
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow > $out/${mode}_setup.txt

# ---------------------------------------------------------------------------
# New registers against their unit's mean clock arrival
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
  puts $file ""
  puts $file [format "%-40s %-26s %10s %10s %10s" register "unit gate" mean_ns clock_ns offset_ns]
  foreach {inst source} [new_registers] {
    set mean  [mean_arrival [tree_sinks [unit_clock_net $source]]]
    set value [arrival [$inst getName]/CLK]
    puts $file [format "%-40s %-26s %10.3f %10.3f %+10.3f" [$inst getName] $source $mean $value \
      [expr {$value - $mean}]]
  }

  # -------------------------------------------------------------------------
  # Changes against the start
  # -------------------------------------------------------------------------

  # A net counts as rerouted where its wire differs in length or extent
  set start [start_block]
  set added 0
  set removed 0
  set resized 0
  set moved 0
  set kinds {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set old [$start findInst [$inst getName]]
    if {$old eq "NULL"} {
      incr added
      set name [$inst getName]
      if {[odb::dbStringProperty_find $inst polarity_clock] ne "NULL"} {
        dict incr kinds "new registers"
      } elseif {[string match *.polarity_* $name]} {
        dict incr kinds "copied gates and ties"
      } elseif {[string match clock_polarity_leaf_* $name]} {
        dict incr kinds "clock leaf buffers"
      } else {
        dict incr kinds "repair cells ([regsub {\d+$} [regsub {_\d+$} $name ""] ""])"
      }
    } elseif {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient]} {
      incr moved
    }
  }
  foreach inst [$start getInsts] {
    if {![[$inst getMaster] isFiller] && [$block findInst [$inst getName]] eq "NULL"} {
      incr removed
    }
  }
  proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return ""
    }
    set shape {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lappend shape [$decoder getPoint]
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        lappend shape via
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        lappend shape [[$decoder getLayer] getName]
      }
    }
    return $shape
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set old [$start findNet [$net getName]]
    if {$old eq "NULL" || [wire_shape $old] ne [wire_shape $net]} {
      incr rerouted
    }
  }
  puts $file ""
  report_figure $file "cells added" $added
  dict for {kind count} $kinds {
    report_figure $file "  $kind" $count
  }
  report_figure $file "cells removed" $removed
  report_figure $file "cells resized" $resized
  report_figure $file "cells moved" $moved
  report_figure $file "nets rerouted" $rerouted
  report_size $file

  # -------------------------------------------------------------------------
  # Pins off their wires
  # -------------------------------------------------------------------------

  # The extraction lists only the pins that a net's wires reach, so a
  # segment that the router dropped shows as a missing connection (the
  # pix_clk port on the R4 trial), which the trunk check does not see
  set spef [open $build/polarity/final/${top}_typ.spef]
  set net ""
  set inside 0
  array set names {}
  array set reached {}
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      set names(*$index) [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> reference]} {
      if {[info exists names($reference)]} {
        set net $names($reference)
      } else {
        set net [string map {\\ {}} $reference]
      }
      set reached($net) 0
    } elseif {$line eq "*CONN"} {
      set inside 1
    } elseif {[string match {\*CAP*} $line] || [string match {\*END*} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\*[PI] } $line]} {
      incr reached($net)
    }
  }
  close $spef
  set open_pins {}
  foreach net [$block getNets] {
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net isSpecial] || $terms < 2} {
      continue
    }
    set name [string map {\\ {}} [$net getName]]
    if {![info exists reached($name)] || $reached($name) < $terms} {
      lappend open_pins [$net getName]
    }
  }
  report_figure $file "nets with pins off their wires" [llength $open_pins]
  foreach name $open_pins {
    puts $file "pins off the wires: $name"
  }
}
close $file
if {$mode eq "func" && [llength $open_pins]} {
  error "report: [llength $open_pins] nets have pins that their wires do not reach"
}

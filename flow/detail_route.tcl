# ---------------------------------------------------------------------------
# detail_route.tcl    Detailed routing and antenna repair
# ---------------------------------------------------------------------------

source flow/corners.tcl

read_db $build/global_route/$top.odb
set ::clock_tree_built 1
read_constraints
routing_model

set start [clock seconds]

detailed_route -output_drc $build/detail_route/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

# ---------------------------------------------------------------------------
# SRAM input buffers
# ---------------------------------------------------------------------------

# The router's antenna check leaves out the Metal2 inside an SRAM (its
# partial metal area), so it read 189 where the kit's deck read 250 at a
# tonemap address pin of run R2. That pin ended a 190 um Metal2 run whose
# far end met the driver only on Metal3. Every SRAM input whose Metal2
# piece is longer than the limit gets a buffer at the pin, and the long
# wire then ends on a cell gate, which the router's check reads in full.
proc pin_metal2 {pin} {
  set wire [[$pin getNet] getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # Metal1, Via1 and Metal2 shapes of the routed net
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set layers [[[$shape getTechVia] getBottomLayer] getName]
        if {$layers ne "Metal1"} {
          continue
        }
        set layers {Metal1 Metal2}
      } else {
        set layers [[$shape getTechLayer] getName]
        if {$layers ni {Metal1 Metal2}} {
          continue
        }
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
        [expr {[$shape isVia] ? 0 : max([$shape getDX], [$shape getDY])}]]
    }
  }

  # Pieces joined to the pin below Via2
  set box   [$pin getBBox]
  set found [list [list Metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]]
  set rest  $shapes
  set length 0
  while {[llength $found] > 0} {
    set next {}
    set left {}
    foreach shape $rest {
      lassign $shape layers x0 y0 x1 y1 size
      set joined 0
      foreach seen $found {
        lassign $seen seen_layers sx0 sy0 sx1 sy1
        if {$x0 > $sx1 || $sx0 > $x1 || $y0 > $sy1 || $sy0 > $y1} {
          continue
        }
        foreach layer $layers {
          if {$layer in $seen_layers} {
            set joined 1
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        lappend next $shape
        if {$layers eq "Metal2"} {
          set length [expr {$length + $size}]
        }
      } else {
        lappend left $shape
      }
    }
    set found $next
    set rest  $left
  }
  return [expr {double($length) / $dbu}]
}

# 80 um of Metal2 adds about 80 to the ratio at a 0.2 um2 address gate,
# and the partial areas inside the SRAMs add up to 82, which keeps the sum
# near 160 against the kit's limit of 200.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set sram_buffer  sg13g2_buf_2
set metal2_limit 80.0
set pin_gap      [expr {round(($::env(MACRO_PIN_HALO) + 1.0) * $dbu)}]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]

set long_pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set metal2 [pin_metal2 $pin]
    if {$metal2 > $metal2_limit} {
      puts [format "SRAM input %s/%s: %.1f um of Metal2" [$macro getName] [[$pin getMTerm] getName] $metal2]
      lappend long_pins $pin
    }
  }
}

if {[llength $long_pins] > 0} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }

  global_route -start_incremental
  set changed {}
  foreach pin $long_pins {
    set macro [$pin getInst]
    set box   [$macro getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $pin_gap - $row_height}]
    } else {
      set y [expr {[$box yMax] + $pin_gap}]
    }
    set pin_name [$macro getName]/[[$pin getMTerm] getName]
    lappend changed [$pin getNet]
    insert_buffer -net [[$pin getNet] getName] -load_pins [get_pins $pin_name] \
      -buffer_cell $sram_buffer -buffer_name [string map {. _ / _ [ _ ] _} $pin_name]_input \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/detail_route/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1
}

# The detailed wires differ from the global ones, and 13 nets broke the
# antenna rule after the first routed run. Diodes go in on the routed
# wires, and the router then mends only the nets they touch.
set antenna_rounds 0
while {[check_antennas -report_file $build/detail_route/antenna.txt] > 0 && $antenna_rounds < 5} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 10
  detailed_route -output_drc $build/detail_route/drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1
  incr antenna_rounds
}
global_connect

set file [open $build/detail_route/report.txt w]
report_figure $file "router violations" [drt::detailed_route_num_drvs]
report_figure $file "SRAM input buffers" [llength $long_pins]
report_figure $file "antenna rounds" $antenna_rounds
report_figure $file "antenna nets" [check_antennas]
report_size $file
report_figure $file "run time" [expr {[clock seconds] - $start}] s
close $file

write_db $build/detail_route/$top.odb

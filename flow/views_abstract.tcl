# ---------------------------------------------------------------------------
# views_abstract.tcl    LEF abstract, supply netlist and pin map
# ---------------------------------------------------------------------------

package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top    [dict get $design top]
set build  $::env(BUILD)
set views  $build/views

read_db $build/final/$top.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Netlist with supplies
# ---------------------------------------------------------------------------

write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $views/${top}_pg.v

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# The supply pins are every TopMetal2 shape of the block. A TopMetal2 shape
# that is not a pin would be hidden by the abstract, so it stops the view.
set supply_rects {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        error "views_abstract: [$bterm getName] has a pin off TopMetal2"
      }
      dict lappend supply_rects [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $supply_rects [$net getName]] || $rect ni [dict get $supply_rects [$net getName]]} {
        error "views_abstract: TopMetal2 shape $rect of [$net getName] is not a supply pin"
      }
    }
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_rects $supply]} {
    error "views_abstract: the block has no $supply pin"
  }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

file mkdir $build/views_log
set raw $build/views_log/${top}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# The TopMetal2 obstruction is dropped, so that the top can reach the
# supply pins and route between them. Supply pins missing from the
# abstract are added from the database.
set in [open $raw]
set text [read $in]
close $in
if {![regsub {\n    LAYER TopMetal2 ;\n     RECT [^\n]*;} $text {} text]} {
  error "views_abstract: no TopMetal2 obstruction in the abstract to drop"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![regexp "\n    LAYER $layer ;\n     RECT +0 0 " $text]} {
    error "views_abstract: the abstract does not obstruct $layer over the block"
  }
}
foreach supply {VDD VSS} {
  if {[regexp "\n  PIN $supply\n" $text]} {
    continue
  }
  set use [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]
  set pin "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal2 ;\n"
  foreach rect [dict get $supply_rects $supply] {
    append pin "        RECT  [join [lmap value $rect {um $value}] { }] ;\n"
  }
  append pin "    END\n  END $supply\n"
  regsub {\n  OBS\n} $text "\n$pin  OBS\n" text
  puts "views_abstract: added $supply from the database"
}

set header [join {
  "# ---------------------------------------------------------------------------"
  "# kuban_isp.lef    Abstract of the routed block"
  "# ---------------------------------------------------------------------------"
  ""
  "# Written by flow/views_abstract.tcl with write_abstract_lef, then edited."
  "# Metal1 to Metal5 and TopMetal1 are obstructed over the whole block. The"
  "# top may route over the block on TopMetal2 only, in the gaps between the"
  "# VDD and VSS pins, which are every TopMetal2 shape of the block. Lines"
  "# there keep the kit's TopMetal2 spacing to the pins, 5 um where either is"
  "# over 5 um wide and they run side by side for over 50 um (TM2.bR). The"
  "# supplies connect at these TopMetal2 pins."
  ""
} \n]
set file [open $views/$top.lef w]
puts -nonewline $file "$header\n$text"
close $file

# ---------------------------------------------------------------------------
# Pin map
# ---------------------------------------------------------------------------

# One row for each bus or single port: edge, layer, pins, span and pitch
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus  [regsub {\[\d+\]$} $name {}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "views_abstract: $name has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == 0} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == 0} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    error "views_abstract: $name is on no edge"
  }
  dict lappend groups $bus [list $edge $layer $along [string tolower [$bterm getIoType]]]
}

set file [open $views/${top}_pins.txt w]
puts $file "# Pin map of $top by bus, from the database of flow/views_abstract.tcl (um, die $width x $height)"
puts $file [format "%-16s %-6s %-6s %-9s %4s %9s %9s %6s" port dir edge layer pins from to pitch]
foreach edge {west south east north} {
  dict for {bus pins} $groups {
    set edges  [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    if {[llength $edges] != 1 || [llength $layers] != 1} {
      error "views_abstract: $bus spans edges $edges and layers $layers"
    }
    if {$edges ne $edge} {
      continue
    }
    set positions [lsort -real [lmap pin $pins {lindex $pin 2}]]
    set pitch "-"
    if {[llength $positions] > 1} {
      set pitch [format %.2f [expr {([lindex $positions end] - [lindex $positions 0]) / ([llength $positions] - 1)}]]
    }
    puts $file [format "%-16s %-6s %-6s %-9s %4d %9.2f %9.2f %6s" $bus [lindex $pins 0 3] $edge $layers \
      [llength $pins] [lindex $positions 0] [lindex $positions end] $pitch]
  }
}
close $file
puts "views_abstract: wrote $views/$top.lef, ${top}_pg.v and ${top}_pins.txt"

# ---------------------------------------------------------------------------
# views.tcl    Timing views of one corner for the SoC top
# ---------------------------------------------------------------------------

# One session for each corner, because with both corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.
source flow/views_probe.tcl

set corner $::env(VIEW_CORNER)
set grade  $::env(VIEW_GRADE)
set ::SIGNOFF_ROLE $corner
set view   ${top}_${corner}_$grade

read_kit_libraries $corner
read_db $build/final/$top.odb
read_spef $build/final/${top}_$corner.spef
read_probe_constraints $views/${top}_func_$grade.sdc $build/views_log/slews_func_${corner}_$grade.txt

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

file mkdir $build/views_log
set raw $build/views_log/${view}_raw.lib
write_timing_model -library_name $view $raw

# write_timing_model sets the derates aside, so its arcs are nominal. The
# same figures are timed again with the OCV and aging derates in force and
# written into the arcs. Outputs keep the shape of their load tables and
# are moved to the timed figure at the constraints' load.
set derated [port_figures]
set insertion {}
foreach clock {pix_clk ring_clk} {
  dict set insertion $clock [clock_insertion $clock]
}
write_figures $derated $build/views_log/${view}_figures.txt

# First stage behind each pin as the view times it, for the black-box check
write_stages [stage_arrivals] $build/views_log/${view}_stages.txt

# ---------------------------------------------------------------------------
# Liberty rewrite
# ---------------------------------------------------------------------------

proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc figure {pin kind edge} {
  if {![dict exists $::derated $pin $kind $edge]} {
    error "views: no $kind $edge figure for $pin in the flat timing"
  }
  return [lindex [dict get $::derated $pin $kind $edge] 1]
}

proc numbers {text} {
  return [split [string map {" " ""} $text] ,]
}

# side is late for the main view and early for the hold view
proc rewrite {raw path side library header} {
  set in [open $raw]
  set lines [split [read $in] \n]
  close $in

  set out {}
  set pin ""
  set type ""
  set table ""
  set axis {}
  set skip 0
  foreach line $lines {
    if {$skip} {
      if {[regexp {^\s*\}\s*$} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^library \(} $line]} {
      lappend out {*}$header
      lappend out "library ($library) \{"
      continue
    }
    if {[regexp {^(\s*)nom_voltage\s*:\s*([\d.]+);} $line -> indent voltage]} {
      lappend out $line
      lappend out "${indent}voltage_map (VDD, $voltage);"
      lappend out "${indent}voltage_map (VSS, 0.0);"
      continue
    }
    if {[regexp {^(\s*)area : ([\d.]+)\s*;?\s*$} $line -> indent area]} {
      lappend out "${indent}area : $area;"
      continue
    }
    if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{} $line -> indent supply]} {
      set pg_type [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
      lappend out "${indent}pg_pin(\"$supply\") \{"
      lappend out "${indent}  voltage_name : $supply;"
      lappend out "${indent}  pg_type : $pg_type;"
      lappend out "${indent}\}"
      set skip 1
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
      set axis {}
    } elseif {[regexp {index_1\("([^"]*)"\)} $line -> text]} {
      set axis [numbers $text]
    } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent text]} {
      set values [numbers $text]
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      switch -glob -- $type,$table {
        setup_rising,*_constraint -
        hold_rising,*_constraint {
          set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
          set values [list [figure $pin $kind $edge]]
        }
        rising_edge,cell_* {
          set load [dict get $::probe_loads $pin]
          set shift [expr {[figure $pin $side $edge] - [interpolate $axis $values $load]}]
          set values [lmap value $values {expr {$value + $shift}}]
        }
        rising_edge,*_transition {}
        min_clock_tree_path,cell_* -
        max_clock_tree_path,cell_* {
          set column [expr {$type eq "min_clock_tree_path" ? 0 : 1}]
          set values [list [lindex [dict get $::insertion $pin $edge] $column]]
        }
        default {
          error "views: $pin has a $type arc ($table) with no rule to derate it"
        }
      }
      lappend out "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
      continue
    }
    lappend out $line
  }

  set file [open $path w]
  puts $file [join $out \n]
  close $file
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

proc transitions {} {
  set words {}
  foreach port {pix_clk ring_clk} {
    lappend words "$port [format %.3f [get_property [get_ports $port] slew_max_rise]] ns"
  }
  lappend words "data pins up to [format %.3f [tcl::mathfunc::max {*}[lmap port [all_inputs] {get_property $port slew_max_rise}]]] ns"
  return [join $words ", "]
}

proc checksum {path} {
  return [string range [lindex [exec sha256sum $path] 0] 0 15]
}

set conditions {slow "1.08 V, 125 C" fast "1.32 V, -40 C, SRAMs at -55 C"}
set derates {
  slow "late cell delays x1.092 (5% OCV and the 4% end-of-life aging derate), late net delays x1.05, early cell and net delays x0.95"
  fast "late cell and net delays x1.05, early cell and net delays x0.95 (5% OCV)"
}
set uses {
  late  "Clock-to-output arcs hold the late arrival, for setup."
  early "Clock-to-output arcs hold the early arrival, for hold (read_liberty -min)."
}
foreach {side suffix} {late "" early _min} {
  set name $view$suffix.lib
  set header [list \
    "/*" \
    "  $name" \
    "  Timing view of $top, $corner corner ([dict get $conditions $corner]), function mode, $grade MHz grade." \
    "  Written by flow/views.tcl with write_timing_model from $top.odb (sha256 [checksum $build/final/$top.odb])" \
    "  and ${top}_$corner.spef (sha256 [checksum $build/final/${top}_$corner.spef]), constraints ${top}_func_$grade.sdc." \
    "  Derates in the arcs: [dict get $derates $corner]." \
    "  The top must not derate this cell again (set_timing_derate 1.0 on its instance)." \
    "  [dict get $uses $side]" \
    "  Input transitions as the constraints' sg13g2_buf_4 drivers give them: [transitions]." \
    "*/"]
  rewrite $raw $views/$name $side $view$suffix $header
  puts "views: wrote $views/$name"
}

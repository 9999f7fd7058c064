# ---------------------------------------------------------------------------
# views_probe.tcl    Port timing figures for the views and their check
# ---------------------------------------------------------------------------

package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top    [dict get $design top]
set macros [dict get $design macros]
set build  $::env(BUILD)
set views  $build/views

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Kit libraries by corner
# ---------------------------------------------------------------------------

# The SRAM views name their fast corner at -55 C, the cells at -40 C
proc read_kit_libraries {corner {with_macros 1}} {
  if {$corner eq "slow"} {
    read_liberty $::env(SLOW_LIB)
    set sram_corner $::env(SRAM_CORNER)
  } else {
    read_liberty $::env(FAST_LIB)
    set sram_corner $::env(SRAM_FAST_CORNER)
  }
  if {$with_macros} {
    foreach macro $::macros {
      read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner.lib
    }
  }
}

# ---------------------------------------------------------------------------
# Constraints with probes at the ports
# ---------------------------------------------------------------------------

# Every port delay of the mode is replaced by a delay of zero against the
# same clock and without a reference pin, so that each figure below is
# counted from the clock's edge at the port. Exceptions whose start
# objects are missing (inner cells of a black box) are left out, because
# the view already holds their effect. Given a file of input transitions,
# the driving cells are left out and the ports switch at those
# transitions, because write_timing_model would count a driving cell at
# the clock port into every arc.
proc read_probe_constraints {sdc {slews ""}} {
  set ::probe_loads {}
  set ::probe_skipped {}
  foreach command {set_input_delay set_output_delay set_max_delay set_false_path set_load set_driving_cell} {
    rename ::$command ::probe_real_$command
  }

  proc ::set_input_delay {args} {
    probe_real_set_input_delay 0.0 -clock [probe_option $args -clock] [lindex $args end]
  }
  proc ::set_output_delay {args} {
    probe_real_set_output_delay 0.0 -clock [probe_option $args -clock] [lindex $args end]
  }
  proc ::set_max_delay {args} {
    if {[probe_has_start $args]} {
      probe_real_set_max_delay {*}$args
    }
  }
  proc ::set_false_path {args} {
    if {[probe_has_start $args]} {
      probe_real_set_false_path {*}$args
    }
  }
  proc ::set_load {args} {
    foreach port [lindex $args end] {
      dict set ::probe_loads [get_full_name $port] [lindex $args end-1]
    }
    probe_real_set_load {*}$args
  }
  if {$slews ne ""} {
    proc ::set_driving_cell {args} {}
  } else {
    proc ::set_driving_cell {args} {
      probe_real_set_driving_cell {*}$args
    }
  }

  read_sdc $sdc

  foreach command {set_input_delay set_output_delay set_max_delay set_false_path set_load set_driving_cell} {
    rename ::$command {}
    rename ::probe_real_$command ::$command
  }
  if {$slews ne ""} {
    set_port_slews $slews
  }
}

proc probe_option {words option} {
  set at [lsearch -exact $words $option]
  if {$at < 0} {
    error "probe: no $option in '$words'"
  }
  return [lindex $words [expr {$at + 1}]]
}

proc probe_has_start {words} {
  set at [lsearch -exact $words -from]
  if {$at >= 0 && [llength [lindex $words [expr {$at + 1}]]] == 0} {
    lappend ::probe_skipped [lrange $words 0 3]
    return 0
  }
  return 1
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# The figures follow write_timing_model. Setup is the data arrival less the
# capture clock delay plus the check margin, hold the clock delay less the
# arrival plus the margin, and an output's figure is its arrival after the
# launching edge (every clock of the block rises at 0). Derates in force
# are included.
proc port_figures {} {
  set figures {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  foreach port [lsort -dictionary [lmap object [all_inputs] {get_full_name $object}]] {
    if {$port in $clock_ports || $port in {VDD VSS}} {
      continue
    }
    foreach edge {rise fall} {
      foreach {side kind} {max setup min hold} {
        set end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1]
        if {$end eq ""} {
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin  [$end margin]
        if {$kind eq "setup"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
        dict set figures $port $kind $edge [list $clock [expr {$value * 1e9}]]
      }
    }
  }

  foreach port [lsort -dictionary [lmap object [all_outputs] {get_full_name $object}]] {
    foreach edge {rise fall} {
      foreach {side kind} {max late min early} {
        set end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1]
        if {$end eq ""} {
          continue
        }
        set clock [get_property $end startpoint_clock]
        set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
        dict set figures $port $kind $edge [list $clock [expr {[$end data_arrival_time] * 1e9}]]
      }
    }
  }
  return $figures
}

# One line for each port, kind and edge: port kind edge clock ns
proc write_figures {figures path} {
  set file [open $path w]
  dict for {port kinds} $figures {
    dict for {kind edges} $kinds {
      dict for {edge entry} $edges {
        lassign $entry clock value
        puts $file [format "%-20s %-6s %-5s %-9s %9.4f" $port $kind $edge $clock $value]
      }
    }
  }
  close $file
}

proc read_figures {path} {
  set figures {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is double [lindex $line 4]]} {
      close $file
      error "$path: unreadable line '$line'"
    }
    lassign $line port kind edge clock value
    dict set figures $port $kind $edge [list $clock $value]
  }
  close $file
  return $figures
}

# ---------------------------------------------------------------------------
# First stage behind each input
# ---------------------------------------------------------------------------

# Arrival at the outputs of the cells that each input port drives, clocks
# included, by side and edge. Antenna diodes have no output and are passed
# over. Clock ports give their rising edge only.
proc stage_arrivals {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set stages {}
  foreach port [lsort -dictionary [lmap object [all_inputs] {get_full_name $object}]] {
    if {$port in {VDD VSS}} {
      continue
    }
    set outputs {}
    foreach load [get_pins -quiet -of_objects [get_nets $port]] {
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        lappend outputs $pin
      }
    }
    if {[llength $outputs] == 0} {
      error "stage_arrivals: $port drives no cell with an output"
    }
    set edges {rise fall}
    if {$port in $clock_ports} {
      set edges rise
    }
    foreach side {max min} {
      foreach edge $edges {
        set arrivals {}
        foreach pin $outputs {
          set arrival [get_property $pin arrival_${side}_$edge]
          if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
            lappend arrivals $arrival
          }
        }
        if {[llength $arrivals]} {
          dict set stages $port $side $edge [tcl::mathfunc::$side {*}$arrivals]
        }
      }
    }
  }
  return $stages
}

# One line for each port, side and edge: port side edge ns
proc write_stages {stages path} {
  set file [open $path w]
  dict for {port sides} $stages {
    dict for {side edges} $sides {
      dict for {edge value} $edges {
        puts $file [format "%-20s %-4s %-5s %9.4f" $port $side $edge $value]
      }
    }
  }
  close $file
}

proc read_stages {path} {
  set stages {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      close $file
      error "$path: unreadable line '$line'"
    }
    lassign $line port side edge value
    dict set stages $port $side $edge $value
  }
  close $file
  return $stages
}

# ---------------------------------------------------------------------------
# Clock insertion delay
# ---------------------------------------------------------------------------

# Earliest and latest latency at a register or macro clock pin, by edge,
# read from report_clock_latency with the derates in force
proc clock_insertion {clock} {
  utl::teeStringBegin
  report_clock_latency -clock $clock -digits 4
  set text [utl::teeStringEnd]
  set insertion {}
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set edge $to
    } elseif {$edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
      dict set insertion $edge [list $early $late]
    }
  }
  if {[dict size $insertion] != 2} {
    error "clock_insertion: report_clock_latency gave no rise and fall latency for $clock"
  }
  return $insertion
}

# ---------------------------------------------------------------------------
# Input transitions
# ---------------------------------------------------------------------------

# The transition that the constraints' driving cell gives at each input,
# clocks included, so that the views are written at the same transition
# without the driving cell's delay
proc write_port_slews {path} {
  set file [open $path w]
  foreach port [lsort -dictionary [lmap object [all_inputs] {get_full_name $object}]] {
    if {$port in {VDD VSS}} {
      continue
    }
    set rise [get_property [get_ports $port] slew_max_rise]
    set fall [get_property [get_ports $port] slew_max_fall]
    puts $file [format "%-20s %8.4f %8.4f" $port $rise $fall]
  }
  close $file
}

proc set_port_slews {path} {
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 3} {
      close $file
      error "$path: unreadable line '$line'"
    }
    lassign $line port rise fall
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
  }
  close $file
}

# ---------------------------------------------------------------------------
# views_check.tcl    Black-box port timing against the flat block
# ---------------------------------------------------------------------------

source flow/views_probe.tcl

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set side   $::env(VIEW_SIDE)
set grade  $::env(VIEW_GRADE)
set ::SIGNOFF_ROLE $corner
set work   $build/views_log
set run    ${mode}_${corner}_$grade
set flat_figures $work/flat_$run.txt
file mkdir $work

# Liberty views under test, by default the hand-off pair of the corner
set late_lib  $views/${top}_${corner}_$grade.lib
set early_lib $views/${top}_${corner}_${grade}_min.lib
if {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) ne ""} {
  lassign $::env(VIEW_LIB) late_lib early_lib
}

set sdc $views/${top}_${mode}_$grade.sdc
set inputs [list $sdc]
if {$side ne "flat"} {
  lappend inputs $views/$top.lef $late_lib $early_lib $work/${top}_${corner}_${grade}_stages.txt
}
foreach path $inputs {
  if {![file isfile $path]} {
    puts "views_check: $path is missing"
    puts "VIEWS CHECK FAIL"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Flat block
# ---------------------------------------------------------------------------

if {$side eq "flat"} {
  read_kit_libraries $corner
  read_db $build/final/$top.odb
  read_spef $build/final/${top}_$corner.spef
  read_probe_constraints $sdc
  write_figures [port_figures] $flat_figures
  write_stages [stage_arrivals] $work/stages_$run.txt
  write_port_slews $work/slews_$run.txt

  # Insertion delay for balancing at the top, with the mean arrival that
  # the port budgets count from
  source /opt/signoff/sdc.tcl
  set file [open $work/insertion_$run.txt w]
  foreach clock {pix_clk ring_clk} {
    dict for {edge times} [clock_insertion $clock] {
      puts $file [format "%-9s %-5s early %7.3f late %7.3f mean %7.3f ns" $clock $edge {*}$times \
        [mean_clock_arrival $clock]]
    }
  }
  close $file
  puts "views_check: wrote $flat_figures"
  exit 0
}

# ---------------------------------------------------------------------------
# Block as a black box in a top of its own
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $views/$top.lef
read_kit_libraries $corner 0
read_liberty -max $late_lib
read_liberty -min $early_lib

set ports {}
set bits {}
foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict set ports $bus $direction
    dict lappend bits $bus $bit
  } else {
    dict set ports $name $direction
  }
}

set wrapper $work/${top}_top.v
set file [open $wrapper w]
puts $file "module ${top}_top ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  puts $file "  $direction $range$name;"
}
puts $file "  $top u_block ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design ${top}_top
read_probe_constraints $sdc
foreach skipped $::probe_skipped {
  puts "views_check: left out at the top: $skipped ..."
}

# The views carry the block's own derates
set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
set_timing_derate -late  -cell_delay 1.0 [get_cells u_block]

set black_box [port_figures]

# Arrival at the block's pins, through the driving cells into the lumped
# pin capacitance of the view
set driven {}
foreach port [lmap object [all_inputs] {get_full_name $object}] {
  foreach side {max min} {
    foreach edge {rise fall} {
      set arrival [get_property [get_pins u_block/$port] arrival_${side}_$edge]
      if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
        dict set driven $port $side $edge $arrival
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

foreach path [list $flat_figures $work/stages_$run.txt] {
  if {![file isfile $path]} {
    puts "views_check: $path is missing"
    puts "VIEWS CHECK FAIL"
    exit 1
  }
}
set flat [read_figures $flat_figures]
set flat_stages [read_stages $work/stages_$run.txt]
set view_stages [read_stages $work/${top}_${corner}_${grade}_stages.txt]

# How much later the first stage behind a pin switches in the black box
# than in the flat block: the top's driving cell into the lumped pin
# capacitance, then the stage as the view was timed, with the pin at a
# ramp of the driving cell's transition, against the driving cell into
# the extracted wire. The wire is thus counted twice, as load and as RC
# delay, which is the more on a long pin wire.
proc pin_lag {port side edge} {
  set lag 0.0
  foreach {stages sign} [list $::driven 1 $::view_stages 1 $::flat_stages -1] {
    if {![dict exists $stages $port $side $edge]} {
      return ""
    }
    set lag [expr {$lag + $sign * [dict get $stages $port $side $edge]}]
  }
  return $lag
}

# The difference in a port figure that the pin lags give. A setup figure
# moves with the data pin late and the clock pin early, a hold figure the
# other way round, and a clock-to-output figure with the clock pin alone.
proc lumped_difference {port kind edge clock} {
  if {$clock eq "-"} {
    return ""
  }
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  switch $kind {
    setup {set terms [list $port max $edge 1 $source min rise -1]}
    hold  {set terms [list $source max rise 1 $port min $edge -1]}
    late  {set terms [list $source max rise 1]}
    early {set terms [list $source min rise 1]}
  }
  set sum 0.0
  foreach {name side pin_edge sign} $terms {
    set lag [pin_lag $name $side $pin_edge]
    if {$lag eq ""} {
      return ""
    }
    set sum [expr {$sum + $sign * $lag}]
  }
  return $sum
}

set limit_pct 2.0

# Differences that are understood, each with its reason and bound.
# Reset assertion reaches the asynchronous clears under a bound of its own
# and has no arc in a timing model. In shift mode the reset pins act
# directly on every register, which the function-mode view does not
# describe. Figures near zero are held to 5 ps, because 2% of them is
# below what the lumped pin capacitance of a view can give. Any other
# difference must match the lumped pin wires, as measured above, to 2% or
# 5 ps.
proc explain {port kind edge clock difference flat_value} {
  if {[regexp {^(pix|ring)_rst_n$} $port] && $kind eq "setup" && $edge eq "fall"} {
    return "reset assertion, no arc in the view"
  }
  if {[regexp {^(pix|ring)_rst_n$} $port] && $::mode eq "shift"} {
    return "shift mode reset, not in the function-mode view"
  }
  if {$difference eq ""} {
    return ""
  }
  if {abs($difference) <= 0.005} {
    return "within 5 ps"
  }
  set lumped [lumped_difference $port $kind $edge $clock]
  if {$lumped ne "" && abs($difference - $lumped) <= max(0.005, $::limit_pct / 100.0 * abs($flat_value))} {
    return [format "pin wires lumped in the view, %+.1f ps expected" [expr {1000.0 * $lumped}]]
  }
  return ""
}

# In shift mode the functional inputs reach no register and the view,
# written in function mode, still carries their arcs.
proc flat_only_in_view {port kind} {
  return [expr {$::mode eq "shift" && ![dict exists $::flat $port $kind]}]
}

set failures 0
set explained 0
set rows 0
puts ""
puts "Port timing, $mode mode, $corner corner, $grade MHz grade: black box ([file tail $late_lib], [file tail $early_lib]) against the flat block"
puts [format "%-16s %-6s %-5s %-9s %10s %10s %8s  %s" port kind edge clock "black box" flat "diff %" ""]
foreach port [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $black_box]]] {
  foreach kind {setup hold late early} {
    foreach edge {rise fall} {
      set in_flat [dict exists $flat $port $kind $edge]
      set in_view [dict exists $black_box $port $kind $edge]
      if {!$in_flat && !$in_view} {
        continue
      }
      incr rows
      set view_text "-"
      set flat_text "-"
      set diff_text "-"
      set clock "-"
      if {$in_view} {
        lassign [dict get $black_box $port $kind $edge] clock view_value
        set view_text [format %.4f $view_value]
      }
      if {$in_flat} {
        lassign [dict get $flat $port $kind $edge] flat_clock flat_value
        set flat_text [format %.4f $flat_value]
      }
      if {$in_flat && $in_view} {
        set diff [expr {abs($flat_value) > 1e-6 ? 100.0 * ($view_value - $flat_value) / abs($flat_value) : 0.0}]
        set diff_text [format %.2f $diff]
        set ok [expr {abs($diff) <= $limit_pct && $clock eq $flat_clock}]
        set note [expr {$clock eq $flat_clock ? "" : "clock $flat_clock in flat"}]
      } elseif {$in_view && [flat_only_in_view $port $kind]} {
        set ok 1
        set note "not timed in this mode"
      } else {
        set ok 0
        set note [expr {$in_flat ? "missing in the view" : "missing in the flat timing"}]
      }
      set status ok
      set reason ""
      if {!$ok} {
        set difference [expr {$in_flat && $in_view ? $view_value - $flat_value : ""}]
        set reason [explain $port $kind $edge $clock $difference [expr {$in_flat ? $flat_value : 0.0}]]
      }
      if {$reason ne ""} {
        set status explained
        set note $reason
        incr explained
      } elseif {!$ok} {
        set status FAIL
        incr failures
      }
      puts [format "%-16s %-6s %-5s %-9s %10s %10s %8s  %s %s" $port $kind $edge $clock $view_text $flat_text $diff_text $status $note]
    }
  }
}

puts ""
puts "views_check: $rows port figures, $explained explained, $failures beyond $limit_pct% or missing"
if {$rows == 0 || $failures} {
  puts "VIEWS CHECK FAIL"
  exit 1
}
puts "VIEWS CHECK PASS"

# ---------------------------------------------------------------------------
# idle_power.tcl    Idle against sustained standard-cell power
# ---------------------------------------------------------------------------

set limit_ratio    0.15
set least_coverage 0.95
set corner         slow_1p08V_125C
set kit            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------------------
# One activity file
# ---------------------------------------------------------------------------

if {[info exists ::env(POWER_SESSION)]} {
  read_db $::env(ODB)
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $masters} {
      lappend masters [$master getName]
      read_liberty $kit/sg13g2_sram/lib/[$master getName]_$corner.lib
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
  puts "period pix_clk [get_property [get_clocks pix_clk] period]"

  utl::teeStringBegin
  report_activity_annotation
  set annotation [utl::teeStringEnd]
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      puts "pins $origin $count"
    }
  }

  # Groups: total, sequential, combinational, clock, macro, pad
  set groups [sta::design_power [sta::cmd_scene]]
  set names {total sequential combinational clock macro pad}
  for {set index 0} {$index < [llength $names]} {incr index} {
    lassign [lrange $groups [expr {4 * $index}] [expr {4 * $index + 3}]] internal switching leakage total
    puts [format "power %s %.6e %.6e %.6e %.6e" [lindex $names $index] $internal $switching $leakage $total]
  }
  exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set failures {}
foreach name {ODB SPEF NETLIST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    lappend failures "input $name is missing"
  }
}
set sdc   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set work  [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/kuban_isp/idle_power"}]
set scope [expr {[info exists ::env(SAIF_SCOPE)] ? $::env(SAIF_SCOPE) : "kuban_isp_tb/kuban_isp_tb/dut"}]
if {![file isfile $sdc]} {
  lappend failures "input $sdc is missing"
}
if {[llength $failures]} {
  puts [join $failures \n]
  puts "IDLE_POWER FAIL"
  exit 1
}
file mkdir $work
set here [file dirname [file normalize [info script]]]

# ---------------------------------------------------------------------------
# Clock of each grade
# ---------------------------------------------------------------------------

# The bench runs pix_clk at the period that the constraints give the grade
proc grade_period {grade} {
  set child [interp create -safe]
  $child eval [list set ::SPEED_GRADE $grade]
  set file [open constraints/speed_grade.sdc]
  set status [catch {$child eval [read $file]} message]
  close $file
  set period [expr {$status == 0 ? [$child eval {set pix_period}] : ""}]
  interp delete $child
  if {$status || ![string is double -strict $period]} {
    error "idle_power: no pix_clk period for grade $grade from constraints/speed_grade.sdc: $message"
  }
  return $period
}

set grades {}
foreach grade {125 100} {
  if {[catch {grade_period $grade} period]} {
    puts $period
    puts "IDLE_POWER FAIL"
    exit 1
  }
  dict set grades $grade $period
}

# ---------------------------------------------------------------------------
# Bench model
# ---------------------------------------------------------------------------

# activity.sh builds the model from the netlist and traces one run at the
# bench's own clock. The runs of each grade are made below with the model
# that it leaves, because activity.sh passes the bench no period.
set model $work/sim/obj/kuban_isp_tb
if {[catch {exec bash $here/activity.sh $::env(NETLIST) idle $work/model_idle.saif $work/sim 2>@1} output]} {
  puts $output
  puts "the bench model was not built"
  puts "IDLE_POWER FAIL"
  exit 1
}
file delete $work/model_idle.saif

# One run of the model, which must pass with pix_clk at the period given
proc bench_run {log test period args} {
  catch {exec timeout 1800 $::model +test=$test +period_ns=$period {*}$args > $log 2>@1}
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp -line {^BENCH PASS} $text]} {
    error "the $test run at $period ns did not pass, see $log"
  }
  if {![regexp -line {^pix_clk period ([\d.]+) ns} $text -> taken] || abs($taken - $period) > 1e-3} {
    error "the $test run did not take pix_clk at $period ns, see $log"
  }
  return $text
}

# The first run finds the window that the bench reports, and the second
# traces exactly that window
proc bench_activity {test period saif} {
  set name [file rootname $saif]
  set text [bench_run $name.log $test $period]
  if {![regexp -line "^FIGURE ${test}_start_ns (\\d+)\$" $text -> start] ||
      ![regexp -line "^FIGURE ${test}_end_ns (\\d+)\$" $text -> end] || $end <= $start} {
    error "the $test run gave no window, see $name.log"
  }
  file delete $saif
  bench_run $name.saif.log $test $period +saif=$saif +saif_start_ns=$start +saif_end_ns=$end
  if {![file isfile $saif] || [file size $saif] == 0} {
    error "$saif was not written"
  }
  return [list $start $end]
}

# ---------------------------------------------------------------------------
# Activity and power of each run
# ---------------------------------------------------------------------------

set results {}
dict for {grade period} $grades {
  foreach test {workload idle} {
    set saif $work/${test}_$grade.saif
    if {[catch {bench_activity $test $period $saif} window]} {
      lappend failures "$grade MHz: $window"
      continue
    }
    lassign $window start end
    puts "window $test $period ns $start $end"

    set ::env(POWER_SESSION)  1
    set ::env(SIGNOFF_MODE)   func
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE)   slow
    set ::env(SPEED_GRADE)    $grade
    set ::env(SDC)            $sdc
    set ::env(SAIF)           $saif
    set ::env(SAIF_SCOPE)     $scope
    if {[catch {exec openroad -no_init -no_splash -exit -threads 1 [info script] 2>@1} output]} {
      puts $output
      lappend failures "$grade MHz: the $test power session failed"
      continue
    }

    set power {}
    set pins  {}
    set sdc_period ""
    foreach line [split $output \n] {
      if {[regexp {^power (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> group internal switching leakage total]} {
        dict set power $group [list $internal $switching $leakage $total]
      } elseif {[regexp {^pins (\S+) (\d+)$} $line -> origin count]} {
        dict set pins $origin $count
      } elseif {[regexp {^period pix_clk (\S+)$} $line -> value]} {
        set sdc_period $value
      }
    }
    if {[dict size $power] != 6} {
      puts $output
      lappend failures "$grade MHz: the $test power report is incomplete"
      continue
    }
    if {![string is double -strict $sdc_period] || abs($sdc_period - $period) > 1e-3} {
      puts $output
      lappend failures "$grade MHz: the $test session timed pix_clk at '$sdc_period' ns, not $period ns"
      continue
    }

    # Pins annotated from the SAIF against every pin counted
    set annotated 0
    set counted   0
    dict for {origin count} $pins {
      if {$origin eq "unannotated"} {
        incr counted $count
      } elseif {$origin eq "saif"} {
        incr annotated $count
        incr counted $count
      } elseif {$origin ni {total}} {
        incr counted $count
      }
    }
    if {$counted == 0} {
      puts $output
      lappend failures "$grade MHz: the $test session gave no activity annotation"
      continue
    }
    set coverage [expr {double($annotated) / $counted}]
    if {$coverage < $least_coverage} {
      lappend failures [format "%s MHz: %s: %.1f %% of pins annotated, %.0f %% needed" $grade $test \
        [expr {100 * $coverage}] [expr {100 * $least_coverage}]]
    }

    set cells 0.0
    foreach group {sequential combinational clock} {
      set cells [expr {$cells + [lindex [dict get $power $group] 3]}]
    }
    dict set results $grade $test [list $start $end $coverage $cells $power]
  }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

puts ""
puts [format "%-6s %-9s %10s %10s %9s %12s %12s %12s %12s %12s" grade run "start ns" "end ns" annotated \
  "seq mW" "comb mW" "clock mW" "cells mW" "macro mW"]
dict for {grade tests} $results {
  dict for {test result} $tests {
    lassign $result start end coverage cells power
    puts [format "%-6s %-9s %10d %10d %8.1f%% %12.4f %12.4f %12.4f %12.4f %12.4f" $grade $test $start $end \
      [expr {100 * $coverage}] \
      [expr {1e3 * [lindex [dict get $power sequential] 3]}] \
      [expr {1e3 * [lindex [dict get $power combinational] 3]}] \
      [expr {1e3 * [lindex [dict get $power clock] 3]}] \
      [expr {1e3 * $cells}] \
      [expr {1e3 * [lindex [dict get $power macro] 3]}]]
  }
}

dict for {grade period} $grades {
  if {![dict exists $results $grade workload] || ![dict exists $results $grade idle]} {
    lappend failures "$grade MHz: a run gave no power figure"
    continue
  }
  set workload [lindex [dict get $results $grade workload] 3]
  set idle     [lindex [dict get $results $grade idle] 3]
  if {$workload <= 0} {
    lappend failures "$grade MHz: the workload shows no standard-cell power"
    continue
  }
  set ratio [expr {$idle / $workload}]
  puts [format "idle / workload standard-cell power at %s MHz (pix_clk %s ns): %.1f %% (limit %.0f %%, %s corner)" \
    $grade $period [expr {100 * $ratio}] [expr {100 * $limit_ratio}] $corner]
  if {$ratio > $limit_ratio} {
    lappend failures [format "%s MHz: idle power is %.1f %% of the workload's" $grade [expr {100 * $ratio}]]
  }
}
foreach failure $failures {
  puts $failure
}
if {[llength $failures]} {
  puts "IDLE_POWER FAIL"
  exit 1
}
puts "IDLE_POWER PASS"

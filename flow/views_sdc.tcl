# ---------------------------------------------------------------------------
# views_sdc.tcl    Self-contained mode constraints for the hand-off
# ---------------------------------------------------------------------------

source flow/views_probe.tcl

set mode  $::env(VIEW_MODE)
set grade $::env(VIEW_GRADE)
set source_sdc constraints/$mode.sdc

# The Tcl global comes before the flow's SPEED_GRADE in the environment
set ::SPEED_GRADE $grade

# ---------------------------------------------------------------------------
# Reference register of one corner
# ---------------------------------------------------------------------------

# Each corner is loaded in a session of its own, as sign-off times it. With
# both corners in one session the mean pix_clk arrival at the fast corner
# read 1.009 ns on release run R4's layout against 0.991 ns alone.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set ::SIGNOFF_ROLE $corner

  set stdcell_libs [dict create slow $::env(SLOW_LIB) typ $::env(TYP_LIB) fast $::env(FAST_LIB)]
  set sram_corners [dict create slow $::env(SRAM_CORNER) typ $::env(SRAM_TYP_CORNER) fast $::env(SRAM_FAST_CORNER)]
  read_liberty [dict get $stdcell_libs $corner]
  foreach macro $macros {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_[dict get $sram_corners $corner].lib
  }
  read_db $build/final/$top.odb
  read_spef $build/final/${top}_$corner.spef

  set ::clock_tree_built 1
  read_sdc $source_sdc

  set file [open $::env(VIEW_REFERENCE) w]
  puts $file [list grade $grade]
  foreach clock {pix_clk ring_clk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "views_sdc: at_mean_arrival gave no reference pin for $clock"
    }
    set pin [lindex $words [expr {$at + 1}]]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [lindex [dict get $rising $clock] 1]]
    set mean [mean_clock_arrival $clock]
    puts $file [list $clock [get_full_name $pin] [format %.4f $arrival] [format %.4f $mean]]
    puts [format "%-9s %-5s %s MHz reference %s at %.4f ns, mean %.4f ns" $clock $corner $grade \
      [get_full_name $pin] $arrival $mean]
  }
  close $file
  exit
}

# ---------------------------------------------------------------------------
# Reference registers of every corner
# ---------------------------------------------------------------------------

set references {}
foreach corner {slow typ fast} {
  set path $::env(VIEW_LOG)/reference_${mode}_${corner}_$grade.txt
  set file [open $path]
  set written_grade ""
  foreach line [split [string trim [read $file]] \n] {
    if {[lindex $line 0] eq "grade"} {
      set written_grade [lindex $line 1]
      continue
    }
    lassign $line clock pin arrival mean
    dict set references $clock $corner $pin
  }
  close $file
  if {$written_grade ne $grade} {
    error "views_sdc: $path is of grade '$written_grade', not $grade"
  }
  foreach clock {pix_clk ring_clk} {
    if {![dict exists $references $clock $corner]} {
      error "views_sdc: $path names no reference register for $clock"
    }
  }
}

# ---------------------------------------------------------------------------
# Flattened copy
# ---------------------------------------------------------------------------

# The figures that speed_grade.sdc sets for this grade, as plain settings
proc grade_settings {path grade} {
  set child [interp create -safe]
  $child eval [list set ::SPEED_GRADE $grade]
  set before [$child eval {info vars ::*}]
  set file [open $path]
  $child eval [read $file]
  close $file
  set lines [list "# Speed grade $grade MHz"]
  foreach name [lsort [$child eval {info vars ::*}]] {
    if {$name in $before} {
      continue
    }
    set value [$child eval [list set $name]]
    lappend lines [format "set %-15s %s" [string trimleft $name :] $value]
  }
  interp delete $child
  return $lines
}

proc flatten {path references grade} {
  set lines {}
  set file [open $path]
  foreach line [split [string trimright [read $file]] \n] {
    if {[regexp {^set sdc_dir } $line]} {
      continue
    }
    if {[regexp {^source \$sdc_dir/speed_grade\.sdc$} $line]} {
      lappend lines {*}[grade_settings [file join [file dirname $path] speed_grade.sdc] $grade]
      continue
    }
    if {[regexp {^source \$sdc_dir/(\S+)$} $line -> name]} {
      lappend lines {*}[flatten [file join [file dirname $path] $name] $references $grade]
      continue
    }
    if {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
      continue
    }
    if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      lappend lines "# $clock: the register nearest the mean arrival, chosen at each corner alone"
      lappend lines "set $variable \[dict get {"
      dict for {corner pin} [dict get $references $clock] {
        lappend lines [format "  %-4s %s" $corner [list [list -clock $clock -reference_pin $pin]]]
      }
      lappend lines "} \$corner_role\]"
      continue
    }
    if {[regexp {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $line]} {
      error "views_sdc: $path: no rule to flatten '$line'"
    }
    lappend lines $line
  }
  close $file
  return $lines
}

set titles {func "Function mode" shift "Scan shift mode"}
set name ${top}_${mode}_$grade.sdc
set rule [string repeat - 75]
set file [open $views/$name w]
puts $file "# $rule"
puts $file [format "# %-24s %s constraints, %s MHz grade" $name [dict get $titles $mode] $grade]
puts $file "# $rule"
puts $file ""
puts $file "# Written by flow/views_sdc.tcl from $source_sdc and the files that it"
puts $file "# sources, with their comments. The figures that speed_grade.sdc sets"
puts $file "# for the $grade MHz grade stand in place of that file. The port budgets"
puts $file "# count from the clock arrival at a register of this layout, the one that"
puts $file "# the sign-off helper picks as nearest the mean with each corner alone, so"
puts $file "# the file needs no helper. The slow corner with its aging derate is timed"
puts $file "# unless SIGNOFF_ROLE (Tcl global or environment) is set to typ or fast."
puts $file ""
puts $file "set ::clock_tree_built 1"
puts $file ""
puts $file [join [flatten $source_sdc $references $grade] \n]
close $file
puts "views_sdc: wrote $views/$name"

# ---------------------------------------------------------------------------
# views_sdc.tcl    Self-contained mode constraints for the hand-off
# ---------------------------------------------------------------------------

source flow/views_probe.tcl

set mode $::env(VIEW_MODE)
set source_sdc constraints/$mode.sdc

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
    puts [format "%-9s %-5s reference %s at %.4f ns, mean %.4f ns" $clock $corner [get_full_name $pin] $arrival $mean]
  }
  close $file
  exit
}

# ---------------------------------------------------------------------------
# Reference registers of every corner
# ---------------------------------------------------------------------------

set references {}
foreach corner {slow typ fast} {
  set path $::env(VIEW_LOG)/reference_${mode}_$corner.txt
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line clock pin arrival mean
    dict set references $clock $corner $pin
  }
  close $file
  foreach clock {pix_clk ring_clk} {
    if {![dict exists $references $clock $corner]} {
      error "views_sdc: $path names no reference register for $clock"
    }
  }
}

# ---------------------------------------------------------------------------
# Flattened copy
# ---------------------------------------------------------------------------

proc flatten {path references} {
  set lines {}
  set file [open $path]
  foreach line [split [string trimright [read $file]] \n] {
    if {[regexp {^set sdc_dir } $line]} {
      continue
    }
    if {[regexp {^source \$sdc_dir/(\S+)$} $line -> name]} {
      lappend lines {*}[flatten [file join [file dirname $path] $name] $references]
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
set name ${top}_$mode.sdc
set rule [string repeat - 75]
set file [open $views/$name w]
puts $file "# $rule"
puts $file [format "# %-18s %s constraints of the routed block" $name [dict get $titles $mode]]
puts $file "# $rule"
puts $file ""
puts $file "# Written by flow/views_sdc.tcl from $source_sdc and the files that it"
puts $file "# sources, with their comments. The port budgets count from the clock"
puts $file "# arrival at a register of this layout, the one that the sign-off helper"
puts $file "# picks as nearest the mean with each corner alone, so the file needs no"
puts $file "# helper. The slow corner with its aging derate is timed unless"
puts $file "# SIGNOFF_ROLE (Tcl global or environment) is set to typ or fast."
puts $file ""
puts $file "set ::clock_tree_built 1"
puts $file ""
puts $file [join [flatten $source_sdc $references] \n]
close $file
puts "views_sdc: wrote $views/$name"

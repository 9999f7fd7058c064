# ---------------------------------------------------------------------------
# views_sdc.tcl    Self-contained mode constraints for the hand-off
# ---------------------------------------------------------------------------

source flow/views_probe.tcl

set mode $::env(VIEW_MODE)
set source_sdc constraints/$mode.sdc

# ---------------------------------------------------------------------------
# Both corners with their own parasitics
# ---------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach macro $macros {
  read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_$::env(SRAM_CORNER).lib
  read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_$::env(SRAM_FAST_CORNER).lib
}
read_db $build/final/$top.odb
read_spef -corner slow $build/final/${top}_slow.spef
read_spef -corner fast $build/final/${top}_fast.spef

set ::clock_tree_built 1
read_sdc $source_sdc

# ---------------------------------------------------------------------------
# Reference pins of the port budgets
# ---------------------------------------------------------------------------

# The same helper that the constraints call, after the tree, picks the
# register nearest the mean arrival at both corners.
set references {}
foreach clock {pix_clk ring_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "views_sdc: at_mean_arrival gave no reference pin for $clock"
  }
  dict set references $clock [get_full_name [lindex $words [expr {$at + 1}]]]
  foreach corner {slow fast} {
    puts [format "%-9s mean arrival %-5s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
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
      lappend lines "# $clock: the register nearest the mean arrival at both corners"
      lappend lines "set $variable {-clock $clock -reference_pin [list [dict get $references $clock]]}"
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
puts $file "# picks as nearest the mean, so the file needs no helper. The slow corner"
puts $file "# with its aging derate is timed unless SIGNOFF_ROLE (Tcl global or"
puts $file "# environment) is set to fast."
puts $file ""
puts $file "set ::clock_tree_built 1"
puts $file ""
puts $file [join [flatten $source_sdc $references] \n]
close $file
puts "views_sdc: wrote $views/$name"

# ---------------------------------------------------------------------------
# views_table.tcl    Integration figures of one build
# ---------------------------------------------------------------------------

source flow/views_probe.tcl

proc need {path} {
  if {![file isfile $path]} {
    puts "views_table: $path is missing"
    puts "VIEWS TABLE FAIL"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Clocks of one mode and corner
# ---------------------------------------------------------------------------

# Each corner is timed in a session of its own, because a second corner's
# libraries would give the fast corner the slow delays.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set mode   $::env(VIEW_MODE)
  set grade  $::env(VIEW_GRADE)
  set run    ${mode}_${corner}_$grade
  set ::SIGNOFF_ROLE $corner

  set stdcell_libs  [dict create slow $::env(SLOW_LIB) typ $::env(TYP_LIB) fast $::env(FAST_LIB)]
  set sram_corners  [dict create slow $::env(SRAM_CORNER) typ $::env(SRAM_TYP_CORNER) fast $::env(SRAM_FAST_CORNER)]
  set odb  $build/final/$top.odb
  set spef $build/final/${top}_$corner.spef
  set sdc  $views/${top}_${mode}_$grade.sdc
  foreach path [list $odb $spef $sdc] {
    need $path
  }

  read_liberty [dict get $stdcell_libs $corner]
  foreach macro $macros {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_[dict get $sram_corners $corner].lib
  }
  read_db $odb
  read_spef $spef
  read_sdc $sdc
  source /opt/signoff/sdc.tcl

  set file [open $build/views_log/latency_$run.txt w]
  foreach clock {pix_clk ring_clk} {
    set insertion [clock_insertion $clock]
    puts $file [format "clock %-9s %7.4f %7.4f %7.4f %7.4f %7.4f" $clock \
      {*}[dict get $insertion rise] {*}[dict get $insertion fall] [mean_clock_arrival $clock]]
  }

  # Port budgets as the hand-off constraints set them, read back from the
  # timer so that every bit carries its own value
  set written $build/views_log/latency_$run.sdc
  write_sdc -no_timestamp $written
  set in [open $written]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$} $line -> direction value rest]} {
      if {![regexp -- {-(max|min)\M} $rest -> side]} {
        set side both
      }
      if {![regexp {\[get_clocks \{(\w+)\}\]} $rest -> clock] ||
          ![regexp {\[get_ports \{([^\}]+)\}\]$} $rest -> port]} {
        error "views_table: no clock or port in '$line'"
      }
      puts $file [format "budget %-6s %-4s %-9s %-20s %7.3f" $direction $side $clock $port $value]
    }
  }
  close $in
  close $file
  puts "views_table: wrote $build/views_log/latency_$run.txt"
  exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set table_corners {slow typ fast}
set view_corners  {slow fast}
set modes         {func shift}
set grades        {125 100}
set output        $views/${top}_integration.rst

# Sign-off configuration and report of each grade
set configurations [dict create 125 ${top}_125 100 $top]
set report_paths   [dict create 125 $::env(VIEW_SIGNOFF_125)/report.json 100 $::env(VIEW_SIGNOFF_100)/report.json]

need $build/final/$top.odb
foreach grade $grades {
  need [dict get $report_paths $grade]
  foreach mode $modes {
    foreach corner $table_corners {
      need $build/views_log/latency_${mode}_${corner}_$grade.txt
    }
  }
  foreach corner $view_corners {
    need $views/${top}_${corner}_$grade.lib
    need $build/views_log/${top}_${corner}_${grade}_figures.txt
  }
}

# Each report must be of its grade's configuration and of this database
set odb_sha [lindex [exec sha256sum $build/final/$top.odb] 0]
set reports {}
foreach grade $grades {
  set path [dict get $report_paths $grade]
  set report [json::json2dict [read [open $path]]]
  if {[dict get $report name] ne [dict get $configurations $grade]} {
    puts "views_table: $path is a report of [dict get $report name], not [dict get $configurations $grade]"
    puts "VIEWS TABLE FAIL"
    exit 1
  }
  set report_sha ""
  dict for {input sha} [dict get $report inputs] {
    if {[string match */final/$top.odb $input]} {
      set report_sha $sha
    }
  }
  if {$report_sha ne $odb_sha} {
    puts "views_table: $path is of a database with sha256 '$report_sha', not $build/final/$top.odb ($odb_sha)"
    puts "VIEWS TABLE FAIL"
    exit 1
  }
  dict set reports $grade $report
}

proc figure {grade name} {
  set figures [dict get $::reports $grade figures]
  if {![dict exists $figures $name]} {
    error "views_table: the $grade MHz sign-off report has no figure $name"
  }
  return [dict get $figures $name]
}

proc item {grade check name} {
  foreach entry [dict get $::reports $grade checks $check items] {
    if {[dict get $entry name] eq $name} {
      return [dict get $entry text]
    }
  }
  error "views_table: the $grade MHz sign-off report has no item $check $name"
}

set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit " with uncommitted changes"
}

# ---------------------------------------------------------------------------
# Table helpers
# ---------------------------------------------------------------------------

# rows is a list of lists, the first of them the column titles
proc rst_table {title rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list ".. table:: $title" ""]
  set index 0
  foreach row $rows {
    if {$index <= 1} {
      lappend lines "   $rule"
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines "   [string trimright [join $cells { }]]"
    incr index
  }
  lappend lines "   $rule" ""
  return $lines
}

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

set text {}
proc say {args} {
  lappend ::text {*}$args
}

# ---------------------------------------------------------------------------
# Header
# ---------------------------------------------------------------------------

set verdicts [join [lmap grade $grades {string cat "$grade MHz " [dict get $reports $grade verdict]}] ", "]
say ".. Generated by flow/views_table.tcl (make views), do not edit. Final database"
say ".. $top.odb sha256 [string range $odb_sha 0 15], checkout $commit,"
say ".. sign-off verdicts $verdicts."
say ""

# ---------------------------------------------------------------------------
# Clock insertion delay
# ---------------------------------------------------------------------------

proc read_insertion {mode corner grade clock} {
  set path $::build/views_log/latency_${mode}_${corner}_$grade.txt
  set file [open $path]
  set found {}
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "clock" && [lindex $line 1] eq $clock} {
      set found [lrange $line 2 6]
    }
  }
  close $file
  if {[llength $found] != 5} {
    error "views_table: $path has no line for $clock"
  }
  return $found
}

# The grades differ in period and budgets alone, so their sessions must
# give the same insertion delay to the picosecond.
set titles [list clock mode corner "rise earliest" "rise latest" "fall earliest" "fall latest" mean]
foreach grade $grades {
  lappend titles "sign-off mean $grade MHz"
}
set rows [list $titles]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach clock {pix_clk ring_clk} {
  foreach mode $modes {
    foreach corner $table_corners {
      set insertion [read_insertion $mode $corner [lindex $grades 0] $clock]
      foreach grade [lrange $grades 1 end] {
        foreach value $insertion other [read_insertion $mode $corner $grade $clock] {
          if {abs($value - $other) > 0.0005} {
            error "views_table: $clock insertion in $mode mode at $corner differs between the grades ($insertion, $other)"
          }
        }
      }
      set row [list "``$clock``" $mode $corner {*}[lmap value $insertion {ns $value}]]
      foreach grade $grades {
        lappend row [ns [figure $grade clock_arrival_${clock}_${mode}_[dict get $corner_names $corner]_ns]]
      }
      lappend rows $row
    }
  }
}
say {*}[rst_table "Clock insertion delay (ns)" $rows]

# ---------------------------------------------------------------------------
# Power and static drop by rail
# ---------------------------------------------------------------------------

set rows [list {grade rail supply power current "static drop" "drop %" limit "worst point"}]
set power_runs {}
foreach grade $grades {
  set total [figure $grade power_mw]
  if {![regexp {on the run (.+), mode (\w+), corner (\w+)$} [item $grade power total] -> power_run power_mode power_corner] ||
      ![regexp {_(\d+)p(\d+)V_} $power_corner -> volts_int volts_frac]} {
    error "views_table: no corner in the $grade MHz sign-off power line '[item $grade power total]'"
  }
  dict set power_runs $grade [list $power_run $power_mode $power_corner]
  set volts "$volts_int.$volts_frac"
  foreach rail {VDD VSS} {
    set line [item $grade ir drop/$rail]
    if {![regexp {^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)} $line -> percent limit millivolts point]} {
      error "views_table: unreadable $grade MHz sign-off drop line '$line'"
    }
    set supply [expr {$rail eq "VDD" ? "$volts V" : "0 V"}]
    lappend rows [list "$grade MHz" $rail $supply [format "%.2f mW" $total] [format "%.2f mA" [expr {$total / $volts}]] \
      [format "%.3f mV" $millivolts] [format %.4f%% $percent] "$limit%" "``$point``"]
  }
}
say {*}[rst_table "Power and static drop by rail and grade, workload run, slow corner" $rows]

foreach grade $grades {
  lassign [dict get $power_runs $grade] power_run power_mode power_corner
  set total [figure $grade power_mw]
  set macro [figure $grade macro_power_mw]
  set rows [list {group mW}]
  foreach {name value} [list \
      "standard cells" [expr {$total - $macro}] \
      "of them clock network" [figure $grade clock_power_mw] \
      "of them registers" [figure $grade sequential_power_mw] \
      "of them combinational" [figure $grade combinational_power_mw] \
      SRAMs $macro \
      internal [figure $grade internal_power_mw] \
      switching [figure $grade switching_power_mw] \
      leakage [figure $grade leakage_power_mw] \
      total $total] {
    lappend rows [list $name [format %.2f $value]]
  }
  set window "[format %.0f [figure $grade bench_workload_start_ns]] to [format %.0f [figure $grade bench_workload_end_ns]] ns"
  say {*}[rst_table "Power by group, $grade MHz grade, run $power_run from $window, mode $power_mode, corner $power_corner (mW)" $rows]
}

# ---------------------------------------------------------------------------
# Port timing of the views
# ---------------------------------------------------------------------------

# Every port falls in exactly one group, so that a new port stops the table
set groups {
  in  sen_*         {sen_*}
  in  dma_rd_*      {dma_rd_data* dma_rd_valid dma_rd_sof}
  in  dma_wr_ready  {dma_wr_ready}
  in  ring_in_*     {ring_in_*}
  in  scan_in[6:0]  {{scan_in\[[0-6]\]}}
  in  scan_in[7]    {{scan_in\[7\]}}
  in  pix_rst_n     {pix_rst_n}
  in  ring_rst_n    {ring_rst_n}
  out dma_wr_*      {dma_wr_data* dma_wr_valid dma_wr_sof}
  out dma_rd_ready  {dma_rd_ready}
  out out_*         {out_*}
  out ring_out_*    {ring_out_*}
  out scan_out[6:0] {{scan_out\[[0-6]\]}}
  out scan_out[7]   {{scan_out\[7\]}}
}

proc group_of {port} {
  set found {}
  foreach {direction label patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $label
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "views_table: port $port is in [llength $found] groups ($found)"
  }
  return [lindex $found 0]
}

# Worst over the group's bits and both edges: the largest setup, hold and
# latest output, the smallest earliest output
set worst {}
set clocks {}
foreach grade $grades {
  foreach corner $view_corners {
    dict for {port kinds} [read_figures $build/views_log/${top}_${corner}_${grade}_figures.txt] {
      set label [group_of $port]
      dict for {kind edges} $kinds {
        dict for {edge entry} $edges {
          lassign $entry clock value
          # Reset assertion has no arc in the view
          if {$clock eq "-"} {
            continue
          }
          dict lappend clocks $label $clock
          set key [list $label $kind $corner $grade]
          if {![dict exists $worst $key]} {
            dict set worst $key $value
          } elseif {$kind eq "early"} {
            dict set worst $key [expr {min([dict get $worst $key], $value)}]
          } else {
            dict set worst $key [expr {max([dict get $worst $key], $value)}]
          }
        }
      }
    }
  }
}

proc worst_of {label kind corner grade} {
  set key [list $label $kind $corner $grade]
  return [expr {[dict exists $::worst $key] ? [dict get $::worst $key] : ""}]
}

# Budgets by group, mode and grade, from the slow session of each
set budgets {}
foreach grade $grades {
  foreach mode $modes {
    set file [open $build/views_log/latency_${mode}_slow_$grade.txt]
    foreach line [split [read $file] \n] {
      if {[lindex $line 0] ne "budget"} {
        continue
      }
      lassign $line - direction side clock port value
      if {$side eq "min"} {
        continue
      }
      dict lappend budgets [list [group_of $port] $mode $grade] $value
    }
    close $file
  }
}

proc budget_of {label mode grade} {
  set key [list $label $mode $grade]
  if {![dict exists $::budgets $key]} {
    return "-"
  }
  set values [lsort -real -unique [dict get $::budgets $key]]
  if {[llength $values] == 1} {
    return [format %.1f [lindex $values 0]]
  }
  return "[format %.1f [lindex $values 0]] to [format %.1f [lindex $values end]]"
}

proc clock_of {label} {
  if {![dict exists $::clocks $label]} {
    error "views_table: group $label has no figure in the views"
  }
  return [join [lsort -unique [dict get $::clocks $label]] ", "]
}

foreach grade $grades {
  set inputs  [list {ports clock "budget func" "budget shift" "setup slow" "hold slow" "setup fast" "hold fast"}]
  set outputs [list {ports clock "budget func" "budget shift" "latest slow" "earliest slow" "latest fast" "earliest fast"}]
  foreach {direction label patterns} $groups {
    set row [list "``$label``" [clock_of $label] [budget_of $label func $grade] [budget_of $label shift $grade]]
    if {$direction eq "in"} {
      foreach corner $view_corners {
        lappend row [ns [worst_of $label setup $corner $grade]] [ns [worst_of $label hold $corner $grade]]
      }
      lappend inputs $row
    } else {
      foreach corner $view_corners {
        lappend row [ns [worst_of $label late $corner $grade]] [ns [worst_of $label early $corner $grade]]
      }
      lappend outputs $row
    }
  }
  say {*}[rst_table "Input timing of the views, $grade MHz grade, function mode (ns)" $inputs]
  say {*}[rst_table "Clock-to-output of the views, $grade MHz grade, function mode (ns)" $outputs]
}

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

set file [open $output w]
puts $file [join [lrange $text 0 end-1] \n]
close $file
puts "views_table: wrote $output"

# ---------------------------------------------------------------------------
# hold_probe.tcl    Fast-corner port hold with one or two corners
# ---------------------------------------------------------------------------

# The eco stage repairs hold with the slow and fast corners loaded, where
# the fast corner's mean register arrival, from which the port budgets
# count, reads later than in a session of the fast corner alone. This probe
# reads the hold slack of every port path at the fast corner both ways and
# lists the ports whose slack lies under the eco stage's hold margin.

package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top    [dict get $design top]
set macros [dict get $design macros]
set build  $::env(BUILD)
set stage  $::env(STAGE)
set_thread_count $::env(THREADS)

if {$::env(PROBE_CORNERS) eq "fast"} {
  define_corners fast
  read_liberty -corner fast $::env(FAST_LIB)
  foreach macro $macros {
    read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_$::env(SRAM_FAST_CORNER).lib
  }
} else {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner fast $::env(FAST_LIB)
  foreach macro $macros {
    read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_$::env(SRAM_CORNER).lib
    read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_$::env(SRAM_FAST_CORNER).lib
  }
}

read_db $build/$stage/$top.odb
if {$::env(PROBE_CORNERS) ne "fast"} {
  read_spef -corner slow $::env(SPEF_SLOW)
}
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
set flow_scan_free 0
read_sdc $::env(SDC)

set margin $::env(ECO_HOLD_MARGIN)
puts [format "probe: corners %s, pix_clk mean at fast %.4f ns" $::env(PROBE_CORNERS) \
  [mean_clock_arrival pix_clk fast]]

# Port paths: every input to its registers, every register to its output
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {pix_clk ring_clk}} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -path_delay min -from $port -corner fast -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -to $port -corner fast -group_path_count 1]
  }
  if {![llength $paths]} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack < $margin + 0.05} {
    puts [format "probe: port %-28s hold %.4f ns" $name $slack]
  }
  lappend ports [list $name $slack]
}
set under 0
foreach entry $ports {
  if {[lindex $entry 1] < $margin} {
    incr under
  }
}
puts "probe: [llength $ports] port paths timed, $under under the hold margin of $margin ns"

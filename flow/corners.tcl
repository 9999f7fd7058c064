# ---------------------------------------------------------------------------
# corners.tcl    Slow and fast corners for the stages after placement
# ---------------------------------------------------------------------------

package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top    [dict get $design top]
set macros [dict get $design macros]
set build  $::env(BUILD)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The SRAM views name their fast corner at -55 C, the cells at -40 C
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach macro $macros {
  read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_$::env(SRAM_CORNER).lib
  read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_$::env(SRAM_FAST_CORNER).lib
}

set flow_scan_free 1

proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  foreach line [split $messages \n] {
    if {[regexp {WARNING STA-\d+.*(not found|no valid objects)} $line]} {
      error "$::env(SDC) matches nothing: $line"
    }
  }
}

# ---------------------------------------------------------------------------
# Routing model
# ---------------------------------------------------------------------------

proc routing_model {} {
  source $::env(RC_TCL)
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach {layer adjustment} $::env(LAYER_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ---------------------------------------------------------------------------
# Hold repair guard
# ---------------------------------------------------------------------------

# Nets of an input's buffer tree, from the port to its first gates
proc input_buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend nets {*}[input_buffer_tree [$output getNet]]
      }
    }
  }
  return $nets
}

# Hold repair is kept off the buffer trees of HOLD_FREE_INPUTS. Their paths
# are one gate long, so a hold delay for a few endpoints, put on the shared
# tree, is paid by the setup path of every endpoint behind it (H2: 0.93 ns
# on the store head for read index bits 0.01 ns short). Held off the tree,
# each delay lands on its own endpoint's net.
proc hold_guard {state} {
  set block [ord::get_db_block]
  set count 0
  foreach port $::env(HOLD_FREE_INPUTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "HOLD_FREE_INPUTS names $port, which is no port"
    }
    foreach net [input_buffer_tree [$bterm getNet]] {
      if {$state eq "on"} {
        set_dont_touch [get_nets [$net getName]]
      } else {
        unset_dont_touch [get_nets [$net getName]]
      }
      incr count
    }
  }
  puts "hold guard $state: $count nets of $::env(HOLD_FREE_INPUTS)"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

# One line for each figure, name then value, so that later stages and the
# run table read them alike.
proc report_figure {file name value {unit ""}} {
  puts $file [format "%-32s %14s %s" $name $value $unit]
}

proc report_timing_figures {file label} {
  foreach corner {slow fast} {
    report_figure $file "$label setup WNS $corner" \
      [format %.3f [sta::worst_slack -max -corner $corner]] ns
    report_figure $file "$label setup TNS $corner" \
      [format %.3f [sta::total_negative_slack -max -corner $corner]] ns
    report_figure $file "$label hold WNS $corner" \
      [format %.3f [sta::worst_slack -min -corner $corner]] ns
    report_figure $file "$label hold TNS $corner" \
      [format %.3f [sta::total_negative_slack -min -corner $corner]] ns
  }
}

proc report_size {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set ties  0
  set fill  0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isFiller]} {
      incr fill
      continue
    }
    incr cells
    if {[string match sg13g2_tie* [$master getName]]} {
      incr ties
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  report_figure $file cells $cells
  report_figure $file "tie cells" $ties
  report_figure $file "fill cells" $fill
  report_figure $file "cell area" [format %.0f $area] um2
}

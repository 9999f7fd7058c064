# ---------------------------------------------------------------------------
# select_query.tcl    Store FIFO registers behind the ready select
# ---------------------------------------------------------------------------

# For each register of the store FIFO that dma_wr_ready reaches, the mux in
# front of its D pin, any hold delay cells between the two, and the cells
# between the mux's select and the port. A register without a mux whose
# select comes from the port through buffers alone is listed as such.

source flow/corners.tcl

set stage $::env(STAGE)
read_db $build/$stage/$top.odb
set block [ord::get_db_block]

set patterns {
  u_temporal.dma_wr_data*
  u_temporal.dma_wr_sof*
  u_temporal.dma_wr_valid*
  u_temporal.store_count*
  u_temporal.u_store_fifo.write_index*
  u_temporal.u_store_fifo.read_index*
}

set out [open $build/$stage/select_query.txt w]
puts $out [format "%-44s %-14s %-6s %s" register select "delays" "select from dma_wr_ready"]
set behind 0
set other  0
foreach pattern $patterns {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  foreach pair [lsort -dictionary -index 0 $found] {
    set inst [lindex $pair 1]
    set mux [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
    set delays 0
    while {[regexp {^sg13g2_(buf|dlygate)} [[$mux getMaster] getName]]} {
      incr delays
      set mux [[[[$mux findITerm A] getNet] getFirstOutput] getInst]
    }
    set chain {}
    set from ""
    if {[string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
      set net [[$mux findITerm S] getNet]
      while {1} {
        if {[$net getBTerms] ne {}} {
          set from [[lindex [$net getBTerms] 0] getName]
          break
        }
        set source [[$net getFirstOutput] getInst]
        set master [[$source getMaster] getName]
        lappend chain $master
        if {![string match sg13g2_buf_* $master]} {
          break
        }
        set net [[$source findITerm A] getNet]
      }
    }
    if {$from eq "dma_wr_ready"} {
      incr behind
    } else {
      incr other
    }
    set path [expr {$from eq "dma_wr_ready" ? "port, [llength $chain] buffers: [join $chain { }]" : "not from the port: [join $chain { }]"}]
    puts $out [format "%-44s %-14s %-6s %s" [string map {\\ ""} [$inst getName]] \
      [[$mux getMaster] getName] $delays $path]
  }
}
puts $out "registers behind the select: $behind, others: $other"
close $out
puts [read [open $build/$stage/select_query.txt]]
if {$behind != 36 || $other != 0} {
  error "select_query: $behind registers behind the ready select, $other others, 36 expected"
}

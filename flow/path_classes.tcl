# ---------------------------------------------------------------------------
# path_classes.tcl    Worst setup path of each timing class
# ---------------------------------------------------------------------------

source flow/corners.tcl

set stage $::env(STAGE)
read_db $build/$stage/$top.odb
routing_model

# Sign-off's case analysis in function mode
set flow_scan_free 0
if {$stage in {cts global_route detail_route eco final}} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage eq "final"} {
  read_spef -corner slow $build/final/${top}_slow.spef
  read_spef -corner fast $build/final/${top}_fast.spef
} elseif {$stage in {global_route detail_route eco}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out [open $build/$stage/classes.txt w]
puts $out [format "%-34s %9s  %-52s %s" class slack_ns startpoint endpoint]

proc worst {class args} {
  global out
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -corner slow {*}$args]
  if {![llength $paths]} {
    puts $out [format "%-34s %9s" $class none]
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $out [format "%-34s %9.3f  %-52s %s" $class [get_property $path slack] $start $end]
}

# ---------------------------------------------------------------------------
# SRAM reads and inputs
# ---------------------------------------------------------------------------

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
foreach inst [lsort $srams] {
  set short [string map {u_ "" .u_macro "" g_outer_rows. ""} $inst]
  foreach port {A B} {
    set dout [get_pins -quiet $inst/${port}_DOUT*]
    if {![llength $dout]} {
      continue
    }
    worst "read $short/$port" -from $dout
    worst "input $short/$port" -to [get_pins $inst/${port}_*]
  }
}

# ---------------------------------------------------------------------------
# Datapath loops
# ---------------------------------------------------------------------------

worst "histogram increment" -from [get_cells u_histogram.hist_rdata*] \
  -to [get_pins u_histogram.u_hist.u_macro/*_DIN*]
worst "spatial weight into product_mid" -to [get_cells u_spatial.product_mid*]
worst "dma_wr_ready" -from [get_ports dma_wr_ready]

# Store FIFO registers that ready selects into
set ready [get_ports dma_wr_ready]
worst "dma_wr_ready to head" -from $ready -to [get_cells {u_temporal.dma_wr_data* u_temporal.dma_wr_sof*}]
worst "dma_wr_ready to head valid" -from $ready -to [get_cells u_temporal.dma_wr_valid*]
worst "dma_wr_ready to count" -from $ready -to [get_cells u_temporal.store_count*]
worst "dma_wr_ready to write index" -from $ready -to [get_cells u_temporal.u_store_fifo.write_index*]
worst "dma_wr_ready to read index" -from $ready -to [get_cells u_temporal.u_store_fifo.read_index*]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

worst "input sen_*" -from [get_ports sen_*]
worst "input dma_*" -from [get_ports {dma_wr_ready dma_rd_*}]
worst "output dma_*" -to [get_ports {dma_wr_data* dma_wr_valid dma_wr_sof dma_rd_ready}]
worst "output out_*" -to [get_ports out_*]
worst "input ring_in_*" -from [get_ports ring_in_*]
worst "output ring_out_*" -to [get_ports ring_out_*]

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

foreach unit {u_defect u_histogram u_palette u_regs u_ring_node u_sensor_if u_spatial u_temporal u_tonemap} {
  worst "to $unit" -to [get_cells $unit.*]
}
worst "all" -from [all_clocks]
close $out
puts [read [open $build/$stage/classes.txt]]

# ---------------------------------------------------------------------------
# cts.tcl    Clock trunk, gated trees and function mode repair
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/clock_tree.tcl

read_db $build/detail_place/$top.odb
read_constraints
routing_model

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_y [[[lindex [$block getRows] 0] getSite] getHeight]
set site_x [[[lindex [$block getRows] 0] getSite] getWidth]
set start [clock seconds]

proc master_of {name} {
  return [[ord::get_db] findMaster $name]
}

proc snap_location {inst x y} {
  global core row_y site_x
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_x) * $site_x}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_y) * $row_y}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The grid drops a via stack from every TopMetal1 strap to each row rail,
# and a double-width trunk wire cannot reach a pin beside such a column
# without a jog on Metal3 (5.8 to 9.6 um seen). Trunk loads are therefore
# moved STRAP_CLEARANCE clear of the straps along the row.
set strap_spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc clear_of_straps {inst} {
  global strap_spans dbu site_x core
  set clearance [expr {round($::env(STRAP_CLEARANCE) * $dbu)}]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach span $strap_spans {
    lassign $span low high
    if {$x + $width > $low - $clearance && $x < $high + $clearance} {
      set west [expr {$low - $clearance - $width}]
      set east [expr {$high + $clearance}]
      set x [expr {$x - $west < $east - $x ? $west : $east}]
      set x [expr {[$core xMin] + (($x - [$core xMin] + $site_x - 1) / $site_x) * $site_x}]
    }
  }
  $inst setLocation $x $y
}

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] $name]
  snap_location $inst $x $y
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer ahead of the given load pins, on the net that drives them. The
# buffer takes the net's name with _buffer added, because a net and an
# instance of one name are mixed up when the SPEF is read.
proc buffer_ahead {iterms master name location} {
  set feed   [[lindex $iterms 0] getNet]
  set buffer [new_buffer ${name}_buffer $master {*}$location]
  set net    [new_clock_net $name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  return $buffer
}

# ---------------------------------------------------------------------------
# Clock gates at their units
# ---------------------------------------------------------------------------

# Unit gates go on the trunk. Bank gates stay leaves of their unit's tree.
# Each gate stands at the mean position of the registers that it clocks,
# so that its tree starts at the middle of the unit or bank.
proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
set kinds       [gate_kinds]
set unit_gates  [by_name [dict keys $kinds]]
set bank_gates  [by_name [concat {*}[dict values $kinds]]]
set gates       [concat $unit_gates $bank_gates]
puts "cts: [llength $unit_gates] unit gates, [llength $bank_gates] bank gates"

foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  snap_location $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  if {$gate in $unit_gates} {
    clear_of_straps $gate
  }
}

# ---------------------------------------------------------------------------
# SRAM clock pins set aside
# ---------------------------------------------------------------------------

# The tree builder would put the macros on the register tree. They are
# taken off here and hung from their gate on a branch of their own.
set sram_clocks {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $gate]
      $iterm disconnect
    }
  }
}

# ---------------------------------------------------------------------------
# Bank gate branches
# ---------------------------------------------------------------------------

# The bank gates of a unit hang from its gate on a branch of their own,
# beside the register tree, so that the bank gate and its small tree take
# the place of the register tree's upper levels and bank registers arrive
# with the unit's others. The branch buffer's input is left open until its
# tree is built, because the tree builder would take the buffer for a macro
# and split the unit's register tree around it.
set bank_branches {}
foreach gate $unit_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set clocks {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] in $bank_gates} {
      lappend clocks $iterm
    }
  }
  if {![llength $clocks]} {
    continue
  }
  set name   [string map {. _} [regsub {\.u_gate\.u_cell$} [$gate getName] ""]]_banks
  set buffer [new_buffer ${name}_buffer $::env(DELAY_BUFFER) {*}[$gate getLocation]]
  set net    [new_clock_net $name]
  foreach iterm $clocks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  dict set bank_branches [$gate getName] ${name}_buffer
}

# ---------------------------------------------------------------------------
# Capture branches
# ---------------------------------------------------------------------------

set capture_regs {}
foreach entry $sram_clocks {
  set macro [lindex $entry 0]
  if {![dict exists $capture_regs $macro]} {
    dict set capture_regs $macro [capture_pins $macro]
    if {![llength [dict get $capture_regs $macro]]} {
      error "$macro has no read data registers"
    }
  }
}

# The read data registers of a macro in CAPTURE_BRANCH hang from their
# gate on a branch of their own, which the advance below delays where the
# macro's input paths bound its clock advance. Like a bank branch, the
# buffer's input stays open until the trees are built.
set capture_branches {}
foreach macro $::env(CAPTURE_BRANCH) {
  set iterms [lmap pin [dict get $capture_regs $macro] {
    [$block findInst [regsub {/CLK$} $pin ""]] findITerm CLK
  }]
  set feeds [lsort -unique [lmap iterm $iterms {[$iterm getNet] getName}]]
  if {[llength $feeds] != 1} {
    error "read data registers of $macro are clocked from [llength $feeds] nets"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name   [string map {. _} [regsub {\.u_macro$} $macro ""]]_capture
  set buffer [new_buffer ${name}_buffer $::env(DELAY_BUFFER) [expr {$sum_x / [llength $iterms]}] \
    [expr {$sum_y / [llength $iterms]}]]
  set net    [new_clock_net $name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  dict set capture_branches $macro [list ${name}_buffer [lindex $feeds 0]]
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# The root buffer stands at the pin. One branch buffer for the gates west
# of the pin and one for those east of it sit at the mean of their gates,
# and a third buffer above the root feeds the ungated registers.
set port     [$block findBTerm pix_clk]
set port_net [$port getNet]
set pin_box  [[lindex [$port getBPins] 0] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set root [new_buffer clock_root $::env(TRUNK_ROOT_BUFFER) $pin_x [expr {[$core yMin] + $row_y}]]
set trunk_net [new_clock_net clock_trunk]
set free_net  [new_clock_net clock_free]
set free [new_buffer clock_free_buffer $::env(TRUNK_BUFFER) $pin_x [expr {[$core yMin] + 6 * $row_y}]]
clear_of_straps $free

set ungated {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ni $unit_gates} {
    lappend ungated $iterm
  }
}
foreach iterm [concat $ungated [lmap gate $unit_gates {$gate findITerm CLK}]] {
  $iterm disconnect
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk_net
[$free findITerm A] connect $trunk_net
[$free findITerm X] connect $free_net
foreach iterm $ungated {
  $iterm connect $free_net
}

set trunk_nets [list [$port_net getName] clock_trunk]
foreach side {west east} {
  set members {}
  foreach gate $unit_gates {
    set x [lindex [$gate getLocation] 0]
    if {($side eq "west") == ($x < $pin_x)} {
      lappend members $gate
    }
  }
  if {![llength $members]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach gate $members {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set branch [new_buffer clock_${side} $::env(TRUNK_BUFFER) [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  clear_of_straps $branch
  set branch_net [new_clock_net clock_trunk_$side]
  [$branch findITerm A] connect $trunk_net
  [$branch findITerm X] connect $branch_net
  foreach gate $members {
    [$gate findITerm CLK] connect $branch_net
  }
  lappend trunk_nets clock_trunk_$side
}

# Unit gates and trunk buffers are legalized once and then fixed. Two free
# sites on each side leave room for the trunk's vias down to their pins.
set trunk_cells [lmap gate $unit_gates {$gate getName}]
foreach name {clock_root clock_free_buffer clock_west clock_east} {
  if {[$block findInst $name] ne "NULL"} {
    lappend trunk_cells $name
  }
}
set_placement_padding -instances [get_cells $trunk_cells] -left $::env(TRUNK_PADDING) \
  -right $::env(TRUNK_PADDING)
detailed_placement
foreach inst [concat $unit_gates [list $root $free] [lmap side {west east} {$block findInst clock_$side}]] {
  if {$inst ne "NULL"} {
    $inst setPlacementStatus FIRM
  }
}

# The tree builder clones a gate or buffer that is not fixed where the
# sinks of its net lie far apart. Bank gates and their branch buffers are
# held in place while it runs and released after.
set held [concat $bank_gates [lmap name [dict values $bank_branches] {$block findInst $name}] \
  [lmap entry [dict values $capture_branches] {$block findInst [lindex $entry 0]}]]
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Trees below the gates
# ---------------------------------------------------------------------------

set tree_nets [list clock_free [[[$block findBTerm ring_clk] getNet] getName]]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach name [concat [dict values $bank_branches] [lmap entry [dict values $capture_branches] {lindex $entry 0}]] {
  lappend tree_nets [[[[$block findInst $name] findITerm X] getNet] getName]
}

# The nets go in as one plain string. As a Tcl list, a name with escaped
# brackets from a generate block would be braced and not found.
clock_tree_synthesis -clk_nets [join $tree_nets] -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(TRUNK_BUFFER) -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none

dict for {name buffer} $bank_branches {
  [[$block findInst $buffer] findITerm A] connect [[[$block findInst $name] findITerm GCLK] getNet]
}
dict for {macro entry} $capture_branches {
  lassign $entry buffer feed
  [[$block findInst $buffer] findITerm A] connect [$block findNet $feed]
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Clock fanout
# ---------------------------------------------------------------------------

# The tree builder left the first buffer below three spatial stage gates
# with 16 loads, against the kit's fanout limit of 8. The loads of such a
# driver are split by position into groups of CTS_CLUSTER_SIZE, each behind
# a buffer of its own at the group's mean position.
set split_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![is_repeater $inst]} {
    continue
  }
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  set loads [lmap load [lsort -integer -index 0 $loads] {lindex $load 1}]
  for {set first 0} {$first < [llength $loads]} {incr first $::env(CTS_CLUSTER_SIZE)} {
    set group [lrange $loads $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    incr split_count
    buffer_ahead $group $::env(TRUNK_BUFFER) clock_split_$split_count \
      [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
}
puts "cts: $split_count buffers to keep clock fanout within $::env(CTS_CLUSTER_SIZE)"

# ---------------------------------------------------------------------------
# Leaf slew
# ---------------------------------------------------------------------------

# A few register clock pins at the end of a long leaf wire read 178 ps at
# the typical corner against a limit of 150 ps. Pins above SINK_SLEW_MAX at
# the slow corner get a buffer beside them, one for each leaf net.
estimate_parasitics -placement
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![sta::is_clock $pin] || [get_property $pin slew_max] <= $::env(SINK_SLEW_MAX)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getInst] in $unit_gates} {
    continue
  }
  dict lappend slow_leaves [[$iterm getNet] getName] $iterm
}
set leaf_count 0
dict for {name iterms} $slow_leaves {
  incr leaf_count
  buffer_ahead $iterms $::env(DELAY_BUFFER) clock_leaf_$leaf_count [[[lindex $iterms 0] getInst] getLocation]
}
puts "cts: $leaf_count leaf buffers for [llength [concat {*}[dict values $slow_leaves]]] clock pins"

# ---------------------------------------------------------------------------
# SRAM clock branches
# ---------------------------------------------------------------------------

# Each macro gets a buffer beside its gate, so the macro clock skips the
# register tree and arrives ahead of its unit's flops.
set sram_branches {}
foreach entry $sram_clocks {
  lassign $entry macro pin gate
  set iterm [[$block findInst $macro] findITerm $pin]
  $iterm connect [[$gate findITerm GCLK] getNet]
  set name [string map {. _} [regsub {\.u_macro$} $macro ""]]_[string tolower $pin]
  buffer_ahead [list $iterm] $::env(SRAM_CLOCK_BUFFER) $name [$gate getLocation]
  lappend sram_branches [list $macro $pin $gate $name]
}

# A branch buffer at the gate left LB3's clock pin at 0.238 ns at the slow
# corner in release run R4, at the end of 1,089 um of wire, against the
# 0.20 ns sink aim. A branch longer than SRAM_CLOCK_REACH gets a second
# buffer halfway along, first along the gate's row and then up the pin's
# column, which keeps it in the band between the macro rows.
set reach [expr {round($::env(SRAM_CLOCK_REACH) * $dbu)}]
set relay_count 0
foreach entry $sram_branches {
  lassign $entry macro pin gate name
  set iterm [[$block findInst $macro] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [$gate getLocation] gate_x gate_y
  set run_x  [expr {$pin_x - $gate_x}]
  set run_y  [expr {$pin_y - $gate_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  if {$length <= $reach} {
    continue
  }
  set half [expr {$length / 2}]
  if {$half <= abs($run_x)} {
    set relay_x [expr {$gate_x + ($run_x < 0 ? -$half : $half)}]
    set relay_y $gate_y
  } else {
    set relay_x $pin_x
    set relay_y [expr {$gate_y + ($run_y < 0 ? -1 : 1) * ($half - abs($run_x))}]
  }
  buffer_ahead [list $iterm] $::env(SRAM_CLOCK_BUFFER) ${name}_relay [list $relay_x $relay_y]
  incr relay_count
}
puts "cts: $relay_count SRAM clock relay buffers"

# ---------------------------------------------------------------------------
# Latencies
# ---------------------------------------------------------------------------

proc gate_sinks {gate} {
  return [tree_sinks [[$gate findITerm GCLK] getNet]]
}

# Load pins of a net other than those of the given instances
proc other_loads {net excluded} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $excluded} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Registers of a unit below its bank branch, and the unit's others
proc bank_sinks {name} {
  global block bank_branches
  set buffer [$block findInst [dict get $bank_branches $name]]
  return [tree_sinks [[$buffer findITerm X] getNet]]
}

proc own_sinks {name} {
  set banked {}
  foreach pin [bank_sinks $name] {
    dict set banked $pin 1
  }
  set own {}
  foreach pin [gate_sinks [[ord::get_db_block] findInst $name]] {
    if {![dict exists $banked $pin]} {
      lappend own $pin
    }
  }
  return $own
}

# SRAM branch buffers below a gate
proc sram_buffers {gate} {
  set buffers {}
  foreach entry $::sram_branches {
    if {[lindex $entry 2] eq $gate} {
      lappend buffers [lindex $entry 3]_buffer
    }
  }
  return $buffers
}

# ---------------------------------------------------------------------------
# Bank balance
# ---------------------------------------------------------------------------

# Bank registers and the unit's other registers exchange data every cycle,
# so their mean latencies must end within BALANCE_STEP of each other. A
# buffer on the earlier side brings the difference into BANK_SKEW_WINDOW:
# ahead of the register tree where the banks are late, else ahead of the
# bank branch. The window leans early, because the spatial bank branch came
# out 0.125 ns later on the extracted wires of release run R5 than on these
# estimates, while the other units moved by under 0.01 ns.
set delay_count 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {name branch} $bank_branches {
    set own [own_sinks $name]
    if {![llength $own]} {
      continue
    }
    set skew [expr {[mean_arrival [bank_sinks $name]] - [mean_arrival $own]}]
    puts [format "cts: bank registers below %s %+.3f ns from the others" $name $skew]
    set gate [$block findInst $name]
    lassign $::env(BANK_SKEW_WINDOW) window_low window_high
    if {$skew > $window_high} {
      incr delay_count
      buffer_ahead [other_loads [[$gate findITerm GCLK] getNet] [concat [list $branch] [sram_buffers $gate]]] \
        $::env(DELAY_BUFFER) clock_delay_$delay_count [$gate getLocation]
      set changed 1
    } elseif {$skew < $window_low} {
      incr delay_count
      set buffer [$block findInst $branch]
      buffer_ahead [list [$buffer findITerm A]] $::env(DELAY_BUFFER) clock_delay_$delay_count \
        [$buffer getLocation]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# ---------------------------------------------------------------------------
# SRAM clock advance
# ---------------------------------------------------------------------------

# Each macro is clocked at least its least advance ahead of its own read
# data registers, and from ADVANCE_MIN to its most advance ahead of its
# unit's registers (SRAM_ADVANCE, else ADVANCE_MIN and ADVANCE_MAX). Where it is
# too late, a buffer goes ahead of its capture branch, or else between the
# gate and the register tree. Where it is too early, a buffer goes into its
# own branch.
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach gate $gates {
    set unit_mean [mean_arrival [gate_sinks $gate]]
    set late_tree 0
    foreach entry $sram_branches {
      lassign $entry macro pin owner name
      if {$owner ne $gate} {
        continue
      }
      lassign [advance_bounds $macro] least most
      set capture [expr {[mean_arrival [dict get $capture_regs $macro]] - [arrival $macro/$pin]}]
      set advance [expr {$unit_mean - [arrival $macro/$pin]}]
      if {$capture < $least && [dict exists $capture_branches $macro]} {
        incr delay_count
        set buffer [$block findInst [lindex [dict get $capture_branches $macro] 0]]
        buffer_ahead [list [$buffer findITerm A]] $::env(DELAY_BUFFER) clock_delay_$delay_count \
          [$buffer getLocation]
        set changed 1
      } elseif {$capture < $least || $advance < $::env(ADVANCE_MIN)} {
        set late_tree 1
      } elseif {$advance > $most} {
        incr delay_count
        set buffer [$block findInst ${name}_buffer]
        buffer_ahead [list [$buffer findITerm A]] $::env(DELAY_BUFFER) clock_delay_$delay_count \
          [$buffer getLocation]
        set changed 1
      }
    }
    if {$late_tree} {
      incr delay_count
      set gate_net [[$gate findITerm GCLK] getNet]
      buffer_ahead [other_loads $gate_net [sram_buffers $gate]] $::env(DELAY_BUFFER) \
        clock_delay_$delay_count [$gate getLocation]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}

# ---------------------------------------------------------------------------
# Unit balance
# ---------------------------------------------------------------------------

# The tree builder does not balance the gated trees against each other.
# Buffers right after the faster gates, and ahead of the ungated branch,
# bring every unit's mean register latency within BALANCE_STEP of the
# slowest. They go below the gate, not on the trunk, because the router
# wires a net between two abutting buffers on Metal2 and Metal3 whatever
# its layer range. They stand BALANCE_OFFSET from the gate towards the
# middle of the core: ten of them packed round the sensor gate of trial C5
# pushed the trunk's pin access there 8.2 um along Metal3.
proc balance_location {inst} {
  global core dbu
  lassign [$inst getLocation] x y
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set offset [expr {round($::env(BALANCE_OFFSET) * $dbu)}]
  return [list $x [expr {$y < $middle ? $y + $offset : $y - $offset}]]
}

proc branch_latencies {} {
  global unit_gates block
  set latencies {}
  foreach gate $unit_gates {
    dict set latencies [$gate getName] [mean_arrival [gate_sinks $gate]]
  }
  dict set latencies clock_free [mean_arrival [tree_sinks [$block findNet clock_free]]]
  return $latencies
}

for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set latencies [branch_latencies]
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set changed 0
  dict for {name latency} $latencies {
    if {$target - $latency < $::env(BALANCE_STEP)} {
      continue
    }
    incr delay_count
    if {$name eq "clock_free"} {
      set buffer [$block findInst clock_free_buffer]
      buffer_ahead [list [$buffer findITerm A]] $::env(DELAY_BUFFER) clock_delay_$delay_count \
        [balance_location $buffer]
    } else {
      set gate [$block findInst $name]
      buffer_ahead [other_loads [[$gate findITerm GCLK] getNet] {}] $::env(DELAY_BUFFER) \
        clock_delay_$delay_count [balance_location $gate]
    }
    set changed 1
  }
  if {!$changed} {
    break
  }
}

# ---------------------------------------------------------------------------
# Trunk rule
# ---------------------------------------------------------------------------

# Trunk nets are every net from the pin to a gate. They route on Metal4
# and Metal5 only (set_routing_layers -clock) at double width and spacing.
set tech [ord::get_db_tech]
set widths   {}
set spacings {}
foreach name $::env(TRUNK_LAYERS) {
  set layer [$tech findLayer $name]
  lappend widths   $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach name $trunk_nets {
  set net [$block findNet $name]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net $name
}

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------------------
# Trunk antenna diodes
# ---------------------------------------------------------------------------

# A trunk net carries over 1,500 um of Metal4 and Metal5 to a few gate
# inputs of 0.40 um2, which breaks the cumulative antenna ratio of 200. In
# run R1 the antenna repair at global route put its diodes where the fixed
# gates left room, four to nine rows away, and the trunk then ran 6.7 um on
# Metal2 to reach them. Each trunk load gets one diode here instead,
# abutting the side of the cell nearest its input pin. One diode (2.0 um2
# of diffusion) raises the net's limit to about 40,000. Each load is
# legalized once more with room for the diode on that side, and the pair
# keeps the trunk's free sites on its outer sides.
proc fixed_overlap {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return [$inst getName]
    }
  }
  return ""
}

proc pin_side {iterm} {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  return [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax] ? "east" : "west"}]
}

proc pad_sides {inst side near far} {
  if {$side eq "east"} {
    set_placement_padding -instances [get_cells [$inst getName]] -left $far -right $near
  } else {
    set_placement_padding -instances [get_cells [$inst getName]] -left $near -right $far
  }
}

set diode_master [master_of $::env(ANTENNA_DIODE)]
set diode_width  [$diode_master getWidth]
set diode_sites  [expr {$diode_width / $site_x}]
set trunk_loads {}
foreach name $trunk_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend trunk_loads $iterm
      [$iterm getInst] setPlacementStatus PLACED
      pad_sides [$iterm getInst] [pin_side $iterm] [expr {$::env(TRUNK_PADDING) + $diode_sites}] \
        $::env(TRUNK_PADDING)
    }
  }
}
detailed_placement

set trunk_diodes {}
foreach iterm $trunk_loads {
  set load [$iterm getInst]
  set box  [$load getBBox]
  set side [pin_side $iterm]
  set x [expr {$side eq "east" ? [$box xMax] : [$box xMin] - $diode_width}]
  set blocker [fixed_overlap $x [$box yMin] [expr {$x + $diode_width}] [$box yMax]]
  if {$blocker ne ""} {
    error "cts: the diode beside [$load getName] would overlap $blocker"
  }
  set diode [odb::dbInst_create $block $diode_master trunk_diode_[llength $trunk_diodes]]
  $diode setOrient [$load getOrient]
  $diode setLocation $x [$box yMin]
  [$diode findITerm A] connect [$iterm getNet]
  foreach inst [list $load $diode] {
    $inst setPlacementStatus FIRM
  }
  pad_sides $load $side 0 $::env(TRUNK_PADDING)
  pad_sides $diode [expr {$side eq "east" ? "west" : "east"}] 0 $::env(TRUNK_PADDING)
  lappend trunk_diodes [$diode getName]
}
puts "cts: [llength $trunk_diodes] trunk antenna diodes"
detailed_placement
global_connect

source flow/clock_trim.tcl

# ---------------------------------------------------------------------------
# Repair with the tree in place
# ---------------------------------------------------------------------------

# Port budgets count from the mean register arrival, so the SDC is read
# again now that clocks are propagated, after the wires, because the
# register nearest the mean differs on unannotated timing.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

set file [open $build/cts/report.txt w]
report_timing_figures $file "tree"

repair_clock_nets
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0.0
hold_guard on
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
hold_guard off
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_timing_figures $file "func"
report_size $file

# ---------------------------------------------------------------------------
# Clock structure
# ---------------------------------------------------------------------------

set latencies [branch_latencies]
puts $file ""
puts $file [format "%-28s %10s %10s %10s %10s %s" branch registers mean_ns min_ns max_ns "gate x, y (um)"]
foreach gate $unit_gates {
  set sinks [gate_sinks $gate]
  set values [lmap pin $sinks {arrival $pin}]
  lassign [$gate getLocation] x y
  puts $file [format "%-28s %10d %10.3f %10.3f %10.3f %.1f, %.1f" [$gate getName] [llength $sinks] \
    [dict get $latencies [$gate getName]] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {double($x - [$core xMin]) / $dbu}] [expr {double($y - [$core yMin]) / $dbu}]]
}
set sinks [tree_sinks [$block findNet clock_free]]
set values [lmap pin $sinks {arrival $pin}]
puts $file [format "%-28s %10d %10.3f %10.3f %10.3f" ungated [llength $sinks] \
  [dict get $latencies clock_free] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
set sinks [tree_sinks [[$block findBTerm ring_clk] getNet]]
set values [lmap pin $sinks {arrival $pin}]
puts $file [format "%-28s %10d %10.3f %10.3f %10.3f" ring_clk [llength $sinks] \
  [mean_arrival $sinks] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Bank registers against the unit's others, and the largest distance of a
# bank gate from the mean position of its registers
proc register_offset {gate} {
  set sum_x 0.0
  set sum_y 0.0
  set pins [gate_sinks $gate]
  foreach pin $pins {
    set box [[[ord::get_db_block] findInst [regsub {/[^/]+$} $pin ""]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set box [$gate getBBox]
  set dx [expr {$sum_x / [llength $pins] - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / [llength $pins] - ([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {hypot($dx, $dy) / $::dbu}]
}

puts $file ""
puts $file [format "%-28s %6s %10s %10s %10s %10s %10s %10s %10s" "bank gates below" gates registers \
  own_ns bank_ns skew_ns min_ns max_ns offset_um]
dict for {name branch} $bank_branches {
  set banks  [dict get $kinds [$block findInst $name]]
  set sinks  [bank_sinks $name]
  set values [lmap pin $sinks {arrival $pin}]
  if {![llength [own_sinks $name]]} {
    continue
  }
  set own    [mean_arrival [own_sinks $name]]
  set mean   [mean_arrival $sinks]
  set offset [tcl::mathfunc::max {*}[lmap gate $banks {register_offset $gate}]]
  puts $file [format "%-28s %6d %10d %10.3f %10.3f %10.3f %10.3f %10.3f %10.1f" $name [llength $banks] \
    [llength $sinks] $own $mean [expr {$mean - $own}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $offset]
}

puts $file ""
puts $file [format "%-44s %10s %10s %10s %10s %10s" "SRAM clock" arrival_ns advance_ns most_ns \
  capture_ns least_ns]
foreach entry $sram_branches {
  lassign $entry macro pin gate
  lassign [advance_bounds $macro] least most
  set arrival [arrival $macro/$pin]
  puts $file [format "%-44s %10.3f %10.3f %10.3f %10.3f %10.3f" $macro/$pin $arrival \
    [expr {[mean_arrival [gate_sinks $gate]] - $arrival}] $most \
    [expr {[mean_arrival [dict get $capture_regs $macro]] - $arrival}] $least]
}

puts $file ""
puts $file "trunk nets: [lsort $trunk_nets]"
report_figure $file "trunk antenna diodes" [llength $trunk_diodes]
report_figure $file "delay buffers" $delay_count
report_figure $file "leaf buffers" $leaf_count
report_figure $file "run time" [expr {[clock seconds] - $start}] s
close $file

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 -corner slow \
  > $build/cts/paths_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 -corner fast \
  > $build/cts/paths_hold.txt

write_db $build/cts/func.odb

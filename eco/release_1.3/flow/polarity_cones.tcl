# ---------------------------------------------------------------------------
# polarity_cones.tcl    Changed cones copied from the patched netlist
# ---------------------------------------------------------------------------

source flow/corners.tcl
source flow/polarity_edit.tcl

read_db $::env(POLARITY_START)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $build/polarity/cones
set start [clock seconds]
interp recursionlimit {} 20000

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Names are turned into the database's form: an escaped identifier loses
# its backslash and keeps its brackets escaped, a bit of a bus does not.
proc db_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $token 1 end]]
  }
  return $token
}

proc pin_direction {master pin} {
  global directions
  if {![info exists directions($master/$pin)]} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    set directions($master/$pin) [$mterm getIoType]
    set directions($master/$pin/clock) [expr {[$mterm getSigType] eq "CLOCK" || [regexp {CLK$} $pin]}]
  }
  return $directions($master/$pin)
}

proc is_clock_pin {master pin} {
  pin_direction $master $pin
  return $::directions($master/$pin/clock)
}

# Cells, their pins and the driver and loads of each net, into arrays of
# the namespace. Assignments join nets, and the port's name is kept.
proc read_netlist {space path} {
  namespace eval $space {
    array set master {}
    array set pins {}
    array set driver {}
    array set loads {}
    array set port {}
    array set alias {}
  }
  upvar #0 ${space}::master master ${space}::pins pins ${space}::port port ${space}::alias alias
  set widths {}
  set file [open $path]
  set cell ""
  while {[gets $file line] >= 0} {
    if {$cell ne ""} {
      if {[regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin reference]} {
        set reference [string trim $reference]
        if {[regexp {^\{(.*)\}$} $reference -> items]} {
          # A macro's bus pin, most significant bit first
          set items [split $items ,]
          set bit [llength $items]
          foreach item $items {
            lappend pins($cell) $pin\[[incr bit -1]\] [db_name $item]
          }
        } elseif {[dict exists $widths $reference] && [[[ord::get_db] findMaster $master($cell)] findMTerm $pin] eq "NULL"} {
          lassign [dict get $widths $reference] high low
          for {set bit $low} {$bit <= $high} {incr bit} {
            lappend pins($cell) $pin\[[expr {$bit - $low}]\] $reference\[$bit\]
          }
        } elseif {$reference ne ""} {
          lappend pins($cell) $pin [db_name $reference]
        }
      } elseif {[regexp {^\s+\);} $line]} {
        set cell ""
      }
    } elseif {[regexp {^  (input|output|inout|wire) (?:\[(\d+):(\d+)\] )?(\S+);$} $line -> kind high low name]} {
      if {$high ne ""} {
        dict set widths $name [list $high $low]
      }
      if {$kind ne "wire"} {
        if {$high eq ""} {
          set port($name) $kind
        } else {
          for {set bit $low} {$bit <= $high} {incr bit} {
            set port($name\[$bit\]) $kind
          }
        }
      }
    } elseif {[regexp {^  assign (\S+) = (.*);$} $line -> target source]} {
      set source [string trim $source]
      if {[regexp {^\{(.*)\}$} $source -> items]} {
        set sources [lmap item [split $items ,] {db_name $item}]
      } else {
        set sources [list [db_name $source]]
      }
      if {[dict exists $widths $target] && [llength $sources] > 1} {
        lassign [dict get $widths $target] high low
        set targets {}
        for {set bit $high} {$bit >= $low} {incr bit -1} {
          lappend targets $target\[$bit\]
        }
      } else {
        set targets [list [db_name $target]]
      }
      foreach name $targets item $sources {
        set alias($item) $name
      }
    } elseif {[regexp {^  (\w+) (\\\S+|\S+)\s+\($} $line -> cell_master name]} {
      set cell [db_name $name]
      set master($cell) $cell_master
      set pins($cell) {}
    }
  }
  close $file

  upvar #0 ${space}::driver driver ${space}::loads loads
  foreach name [array names port] {
    if {$port($name) eq "input"} {
      set driver($name) [list port $name]
    } else {
      lappend loads($name) [list port $name]
    }
  }
  foreach cell [array names master] {
    set resolved {}
    foreach {pin net} $pins($cell) {
      while {[info exists alias($net)]} {
        set net $alias($net)
      }
      lappend resolved $pin $net
      if {[pin_direction $master($cell) $pin] eq "OUTPUT"} {
        set driver($net) [list cell $cell $pin]
      } else {
        lappend loads($net) [list cell $cell $pin]
      }
    }
    set pins($cell) $resolved
  }
}

# ---------------------------------------------------------------------------
# Structural signatures
# ---------------------------------------------------------------------------

# A net's signature names the state cell, port or tie that drives it, or
# numbers the gate type and the signatures of its inputs. Both netlists
# share the numbers, so equal signatures are equal logic. A net also notes
# whether its cone passes a gate of a unit that the patch changes.
set gate_count 0

proc in_scope {cell} {
  global scope_units
  if {[regexp {^(u_\w+)\.} $cell -> unit]} {
    return [dict exists $scope_units $unit]
  }
  return [dict exists $scope_units ""]
}

proc signature {space root} {
  upvar #0 ${space}::signature signature ${space}::touched touched ${space}::driver driver \
    ${space}::master master ${space}::pins pins
  global gates gate_count
  set stack [list $root]
  set open {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    if {[info exists signature($net)]} {
      set stack [lreplace $stack end end]
      continue
    }
    if {![info exists driver($net)]} {
      set signature($net) undriven
      set touched($net) 0
      continue
    }
    lassign $driver($net) kind cell pin
    if {$kind eq "port"} {
      set signature($net) port:$cell
      set touched($net) 0
      continue
    }
    set cell_master [[ord::get_db] findMaster $master($cell)]
    if {[is_state_master $cell_master]} {
      set signature($net) state:$cell/$pin
      set touched($net) 0
      continue
    }
    if {[string match sg13g2_tie* $master($cell)]} {
      set signature($net) $master($cell)
      set touched($net) [in_scope $cell]
      continue
    }
    set pending {}
    foreach {input source} $pins($cell) {
      if {$input ne $pin && ![info exists signature($source)]} {
        if {[dict exists $open $source]} {
          set signature($source) loop
          set touched($source) 1
        } else {
          lappend pending $source
        }
      }
    }
    if {[llength $pending]} {
      dict set open $net 1
      lappend stack {*}$pending
      continue
    }
    set key $master($cell)
    set touch [in_scope $cell]
    foreach {input source} [lsort -stride 2 -index 0 $pins($cell)] {
      if {$input ne $pin} {
        append key " $input=$signature($source)"
        set touch [expr {$touch || $touched($source)}]
      }
    }
    if {![info exists gates($key)]} {
      set gates($key) gate:[incr gate_count]
    }
    set signature($net) $gates($key)
    set touched($net) $touch
    dict unset open $net
  }
  return $signature($root)
}

# Data inputs of state cells and output ports
proc endpoints {space} {
  upvar #0 ${space}::master master ${space}::pins pins ${space}::port port ${space}::alias alias
  set found {}
  foreach cell [array names master] {
    if {![is_state_master [[ord::get_db] findMaster $master($cell)]]} {
      continue
    }
    foreach {pin net} $pins($cell) {
      if {[pin_direction $master($cell) $pin] eq "INPUT" && ![is_clock_pin $master($cell) $pin]} {
        dict set found $cell/$pin $net
      }
    }
  }
  foreach name [array names port] {
    if {$port($name) eq "output"} {
      dict set found port:$name $name
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Units that the patch changes
# ---------------------------------------------------------------------------

read_netlist frozen $::env(POLARITY_START_SYNTH)
read_netlist patched $::env(POLARITY_NETLIST)
puts "cones: netlists read in [expr {[clock seconds] - $start}] s"

# Each RTL file of the patch is one unit's module (u_NAME) or the top.
set scope_units {}
set patch [open $::env(POLARITY_PATCH)]
while {[gets $patch line] >= 0} {
  if {![regexp {^\+\+\+ b/rtl/(\w+)\.sv} $line -> module]} {
    continue
  }
  if {$module eq $top} {
    dict set scope_units "" 1
  } elseif {[llength [array names patched::master u_$module.*]]} {
    dict set scope_units u_$module 1
  } else {
    error "cones: the patch changes rtl/$module.sv, which is no unit of the netlist"
  }
}
close $patch
puts "cones: units in the patch: [lmap unit [dict keys $scope_units] {expr {$unit eq "" ? "top" : $unit}}]"

# ---------------------------------------------------------------------------
# Changed endpoints
# ---------------------------------------------------------------------------

# Synthesis of the patched RTL restructures units that it does not touch,
# so only endpoints in a changed unit, or whose cone passes one, are
# compared. The rest keep the start database's logic.
set frozen_ends  [endpoints frozen]
set patched_ends [endpoints patched]
set changed {}
set added_registers {}
dict for {end net} $patched_ends {
  set cell [lindex [split $end /] 0]
  set fresh [expr {![string match port:* $end] && ![info exists frozen::master($cell)]}]
  set mark [signature patched $net]
  if {$fresh} {
    dict set added_registers $cell 1
    dict set changed $end $net
  } elseif {([string match port:* $end] || [in_scope $cell] || $patched::touched($net))
            && (![dict exists $frozen_ends $end] || [signature frozen [dict get $frozen_ends $end]] ne $mark)} {
    dict set changed $end $net
  }
}
# ---------------------------------------------------------------------------
# Proof of the unchanged endpoints
# ---------------------------------------------------------------------------

# A cone that synthesis only restructured is proved equal by SAT in Yosys
# and keeps the start's logic. Each netlist's cones are written as a module
# whose inputs are the leaves (state cells, ports) and whose outputs are
# the endpoints, both named alike in the two modules.
proc write_cones {space module ends path} {
  upvar #0 ${space}::driver driver ${space}::master master ${space}::pins pins
  global leaves
  set cells {}
  set inputs {}
  set names {}
  set front {}
  set outputs {}
  foreach {end net} $ends {
    lappend outputs [list $end $net]
    lappend front $net
  }
  set seen {}
  while {[llength $front]} {
    set front [lassign $front net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf ""
    if {![info exists driver($net)]} {
      set leaf undriven:$net
    } else {
      lassign $driver($net) kind cell pin
      if {$kind eq "port"} {
        set leaf port:$cell
      } elseif {[is_state_master [[ord::get_db] findMaster $master($cell)]]} {
        set leaf state:$cell/$pin
      }
    }
    if {$leaf ne ""} {
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf leaf_[dict size $leaves]
      }
      dict set names $net [dict get $leaves $leaf]
      dict set inputs [dict get $leaves $leaf] 1
      continue
    }
    dict set names $net ${module}_[dict size $names]
    dict set cells $cell 1
    foreach {input source} $pins($cell) {
      lappend front $source
    }
  }
  set file [open $path w]
  puts $file "module $module ([join [concat [dict values $leaves] [lmap item $outputs {string cat end_[lindex $item 0]}]] {, }]);"
  foreach name [dict values $leaves] {
    puts $file "  input $name;"
  }
  foreach item $outputs {
    lassign $item end net
    puts $file "  output end_$end;"
    puts $file "  assign end_$end = [dict get $names $net];"
  }
  dict for {net name} $names {
    if {![dict exists $inputs $name]} {
      puts $file "  wire $name;"
    }
  }
  set index 0
  foreach cell [dict keys $cells] {
    set connections {}
    foreach {pin net} $pins($cell) {
      lappend connections ".$pin\([dict get $names $net]\)"
    }
    puts $file "  $master($cell) ${module}_cell_[incr index] ([join $connections {, }]);"
  }
  puts $file "endmodule"
  close $file
}

set leaves {}
set compared {}
set order {}
dict for {end net} $changed {
  if {![dict exists $added_registers [lindex [split $end /] 0]] && [dict exists $frozen_ends $end]} {
    set index [dict size $compared]
    dict set compared $index $end
    lappend frozen_order  $index [dict get $frozen_ends $end]
    lappend patched_order $index $net
  }
}
set proved {}
if {[dict size $compared]} {
  # Both modules need every leaf as a port, so the first is written again
  write_cones frozen frozen $frozen_order $out/frozen_cones.v
  write_cones patched patched $patched_order $out/patched_cones.v
  write_cones frozen frozen $frozen_order $out/frozen_cones.v
  set script [open $out/compare.ys w]
  puts $script "read_liberty -ignore_miss_func $::env(SLOW_LIB)"
  puts $script "read_verilog $out/frozen_cones.v $out/patched_cones.v"
  puts $script "hierarchy -check"
  puts $script "flatten frozen patched"
  puts $script "equiv_make frozen patched equiv"
  puts $script "hierarchy -top equiv"
  puts $script "equiv_simple -undef"
  puts $script "equiv_induct -undef"
  puts $script "equiv_status"
  close $script
  exec yosys -q -l $out/compare.log -s $out/compare.ys
  set log [open $out/compare.log]
  set unproved {}
  set status_seen 0
  while {[gets $log line] >= 0} {
    if {[regexp {Found (\d+) \$equiv cells} $line]} {
      set status_seen 1
    }
    if {[regexp {Unproven \$equiv \S+: \\end_(\d+)_gold } $line -> index]} {
      dict set unproved $index 1
    }
  }
  close $log
  if {!$status_seen} {
    error "cones: no equiv_status in $out/compare.log"
  }
  dict for {index end} $compared {
    if {![dict exists $unproved $index]} {
      dict set proved $end 1
      dict unset changed $end
    }
  }
}
puts "cones: [dict size $proved] of [dict size $compared] compared endpoints proved unchanged"
set file [open $out/compared.txt w]
dict for {index end} $compared {
  puts $file [format "%-60s %s" $end [expr {[dict exists $proved $end] ? "equal" : "changed"}]]
}
close $file

set removed_registers {}
foreach cell [array names frozen::master] {
  if {[is_register_master $frozen::master($cell)] && ![info exists patched::master($cell)]} {
    lappend removed_registers $cell
  }
}
if {[llength $removed_registers]} {
  error "cones: registers of the start are not in the patched netlist: $removed_registers"
}
puts "cones: [dict size $changed] changed endpoints, [dict size $added_registers] new registers"

# Frozen nets by signature, for reuse of logic that the start already has
foreach net [array names frozen::signature] {
  set mark $frozen::signature($net)
  if {[string match gate:* $mark] && ![info exists reuse($mark)]} {
    set reuse($mark) $net
  }
}

# ---------------------------------------------------------------------------
# Copy into the database
# ---------------------------------------------------------------------------

set created  {}
set reused   0
set ties     {}
set serial   0

proc unit_of {cell} {
  if {[regexp {^(u_\w+)\.} $cell -> unit]} {
    return $unit
  }
  return top
}

proc new_net {name} {
  global block
  set candidate $name
  set suffix 0
  while {[$block findNet $candidate] ne "NULL"} {
    set candidate ${name}_polarity_[incr suffix]
  }
  return [odb::dbNet_create $block $candidate]
}

proc new_cell {master name} {
  global block created
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cones: cannot create $name ($master)"
  }
  lappend created $inst
  return $inst
}

# A register of the patched netlist in the database, by name, else a new
# scan flop of the same kind
proc database_register {cell} {
  global block added_registers
  set inst [$block findInst $cell]
  if {$inst ne "NULL"} {
    return $inst
  }
  set master [regsub {^sg13g2_} $patched::master($cell) sg13g2_s]
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "cones: $patched::master($cell) of $cell has no scan version"
  }
  set inst [new_cell $master $cell]
  odb::dbStringProperty_create $inst polarity_clock [clock_source $cell]
  return $inst
}

# The clock gate or port behind a new register's clock pin
proc clock_source {cell} {
  foreach {pin net} $patched::pins($cell) {
    if {![is_clock_pin $patched::master($cell) $pin]} {
      continue
    }
    while {1} {
      lassign $patched::driver($net) kind source output
      if {$kind eq "port" || [is_state_master [[ord::get_db] findMaster $patched::master($source)]]} {
        return $source
      }
      set net [dict get $patched::pins($source) A]
    }
  }
  error "cones: $cell has no clock"
}

# A tie of the kind and unit with room for one more load
proc tie_net {master unit} {
  global ties serial
  if {[dict exists $ties $master/$unit]} {
    set net [dict get $ties $master/$unit]
    if {[load_count $net] < $::env(POLARITY_MAX_FANOUT)} {
      return $net
    }
  }
  set pin [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set number [incr serial]
  set inst [new_cell $master $unit.polarity_tie_$number]
  set net [new_net $unit.polarity_tie_net_$number]
  [$inst findITerm $pin] connect $net
  dict set ties $master/$unit $net
  return $net
}

# The database net that carries a net of the patched netlist
proc database_net {net} {
  global block mapped reuse reused serial
  if {[info exists mapped($net)]} {
    return $mapped($net)
  }
  if {![info exists patched::driver($net)]} {
    error "cones: $net has no driver in the patched netlist"
  }
  lassign $patched::driver($net) kind cell pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $cell]
    set found [$bterm getNet]
    if {$found eq "NULL"} {
      set found [new_net $cell]
      $bterm connect $found
    }
    return [set mapped($net) $found]
  }
  set cell_master [[ord::get_db] findMaster $patched::master($cell)]
  if {[is_state_master $cell_master]} {
    set iterm [[database_register $cell] findITerm $pin]
    set found [$iterm getNet]
    if {$found eq "NULL"} {
      set found [new_net $net]
      $iterm connect $found
    }
    return [set mapped($net) $found]
  }
  set mark [signature patched $net]
  if {[info exists reuse($mark)]} {
    set found [$block findNet $reuse($mark)]
    if {$found ne "NULL" && [net_driver $found] ne "NULL"} {
      incr reused
      return [set mapped($net) $found]
    }
  }
  set unit [unit_of $cell]
  set inst [new_cell $patched::master($cell) $unit.polarity_[incr serial]]
  set found [new_net $unit.polarity_net_$serial]
  [$inst findITerm $pin] connect $found
  set mapped($net) $found
  foreach {input source} $patched::pins($cell) {
    if {$input ne $pin} {
      connect_load [$inst findITerm $input] $source
    }
  }
  return $found
}

proc connect_load {iterm net} {
  lassign $patched::driver($net) kind cell
  if {$kind eq "cell" && [string match sg13g2_tie* $patched::master($cell)]} {
    $iterm connect [tie_net $patched::master($cell) [unit_of $cell]]
  } else {
    $iterm connect [database_net $net]
  }
}

set released {}
foreach end [lsort [dict keys $changed]] {
  set net [dict get $changed $end]
  if {[regexp {^port:(.*)$} $end -> name]} {
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] ne "NULL"} {
      lappend released [[$bterm getNet] getName]
      $bterm disconnect
    }
    $bterm connect [database_net $net]
    continue
  }
  regexp {^(.*)/(\w+)$} $end -> cell pin
  set iterm [[database_register $cell] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
  }
  connect_load $iterm $net
}

# ---------------------------------------------------------------------------
# Gates left without loads
# ---------------------------------------------------------------------------

# Nets are handled by name, because a net may be met again after it was
# destroyed.
set removed {}
while {[llength $released]} {
  set released [lassign $released name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  if {[is_state_master [$inst getMaster]] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs_used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
      $iterm disconnect
      lappend released [$other getName]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------------------
# First places
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, new
# ones included, over a few rounds. Nets of many pins (reset, scan enable)
# say nothing about a place and are left out. A new register is drawn as
# far again towards its clock gate, which stands amid the unit's
# registers, so that a leaf of the unit's tree runs close by.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set core [$block getCoreArea]
foreach inst $created {
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours($inst) [$other getInst]
      }
    }
  }
  set place($inst) [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
  set known($inst) 0
  set property [odb::dbStringProperty_find $inst polarity_clock]
  if {$property ne "NULL" && [set gate [$block findInst [$property getValue]]] ne "NULL"} {
    lappend neighbours($inst) {*}[lrepeat [llength $neighbours($inst)] $gate]
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $created {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other $neighbours($inst) {
      if {[info exists place($other)]} {
        if {!$known($other)} {
          continue
        }
        lassign $place($other) x y
      } else {
        lassign [center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} {
      set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      set known($inst) 1
    }
  }
}
set row_y  [[[lindex [$block getRows] 0] getSite] getHeight]
set site_x [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $created {
  lassign $place($inst) x y
  set x [expr {[$core xMin] + int(($x - [$core xMin]) / $site_x) * $site_x}]
  set y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_y) * $row_y}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set file [open $out/report.txt w]
report_figure $file "units in the patch" [llength [dict keys $scope_units]]
report_figure $file "changed endpoints" [dict size $changed]
report_figure $file "new registers" [dict size $added_registers]
report_figure $file "cells copied" [llength $created]
report_figure $file "nets of the start reused" $reused
report_figure $file "cells removed" [llength $removed]
report_figure $file "run time" [expr {[clock seconds] - $start}] s
puts $file ""
foreach cell [lsort [dict keys $added_registers]] {
  set inst [$block findInst $cell]
  puts $file [format "%-44s %-18s clock %s" $cell [[$inst getMaster] getName] \
    [[odb::dbStringProperty_find $inst polarity_clock] getValue]]
}
close $file

set file [open $out/endpoints.txt w]
foreach end [lsort [dict keys $changed]] {
  puts $file $end
}
close $file
set file [open $out/removed.txt w]
foreach entry [lsort -index 0 $removed] {
  puts $file [format "%-52s %s" {*}$entry]
}
close $file

write_db $out/$top.odb

# ---------------------------------------------------------------------------
# check_trunk.tcl    Clock trunk layers and widths
# ---------------------------------------------------------------------------

set root         pix_clk
set gate_master  sg13g2_slgcp_1
set trunk_layers {Metal4 Metal5}

# A gate's kind is read from the logical hierarchy, not from its clock
# net, because a bank gate that was moved onto the trunk has its CLK on a
# trunk net like a unit gate. Each unit's own gate is the instance u_gate
# of the unit's top module (u_temporal.u_gate.u_cell). Every other clock
# gate is a bank gate, which must be clocked from a unit gate's GCLK.
set unit_gate    {^[^.]+\.u_gate\.u_cell$}

# A trunk net leaves Metal4 only to reach a cell pin, which takes a few
# microns of wire. A longer segment below Metal4 is routing, not access.
set access_um    5.0

set failures {}
if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
  puts "input ODB is missing"
  puts "TRUNK FAIL"
  exit 1
}
read_db $::env(ODB)
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Trunk nets
# ---------------------------------------------------------------------------

# A buffer or inverter passes the clock on. Whether a net is trunk is known
# only once its fan-out has been followed, so the search returns the gates
# that it reaches and marks a net as trunk where that list is not empty.
set repeaters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      dict set repeaters [$master getName] 1
    }
  }
}

proc follow {net} {
  global repeaters gate_master trunk trunk_of
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [$inst getName]
      dict set trunk_of [$inst getName] [$net getName]
    } elseif {[dict exists $repeaters $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend gates {*}[follow [$output getNet]]
        }
      }
    }
  }
  if {[llength $gates]} {
    dict set trunk [$net getName] $gates
  }
  return $gates
}

set trunk {}
set trunk_of {}
set port [$block findBTerm $root]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  lappend failures "no net on port $root"
  set reached {}
} else {
  set reached [lsort -unique [follow [$port getNet]]]
}

# Unit gates on the trunk, bank gates off it
set unit_gates {}
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    if {[regexp $unit_gate [$inst getName]]} {
      lappend unit_gates [$inst getName]
    } else {
      lappend bank_gates [$inst getName]
    }
  }
}
foreach gate [lsort $unit_gates] {
  if {$gate ni $reached} {
    lappend failures "unit gate $gate is not reached from $root through buffers"
  }
}
set banks_on_trunk 0
foreach gate [lsort $bank_gates] {
  if {$gate in $reached} {
    lappend failures "bank gate $gate is on trunk net [dict get $trunk_of $gate]"
    incr banks_on_trunk
  }
}

# Gates below the unit gates, through repeaters and bank gates
proc gates_below {net} {
  global repeaters gate_master
  set gates {}
  if {$net eq "NULL"} {
    return $gates
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates [$inst getName]
      lappend gates {*}[gates_below [[$inst findITerm GCLK] getNet]]
    } elseif {[dict exists $repeaters $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend gates {*}[gates_below [$output getNet]]
        }
      }
    }
  }
  return $gates
}

set below {}
foreach gate $unit_gates {
  foreach name [gates_below [[[$block findInst $gate] findITerm GCLK] getNet]] {
    dict set below $name 1
  }
}
foreach gate [lsort $bank_gates] {
  if {![dict exists $below $gate] && $gate ni $reached} {
    lappend failures "bank gate $gate is not clocked from a unit gate"
  }
}

# ---------------------------------------------------------------------------
# Wire segments
# ---------------------------------------------------------------------------

# Returns {layer length width} for each wire segment of a net. A path takes
# the width of its non-default rule where the router wrote one, else the
# layer's own width. Patches (RECT) only fill minimum area and are left out.
# The router writes no junctions, short paths or virtual wires. Their start
# point is not decoded here, so they are returned as unread.
proc segments {wire} {
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                         $odb::dbWireDecoder_VWIRE]} {
      lappend found [list unread 0 0]
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + \
                          abs([lindex $point 1] - [lindex $previous 1])}]
        if {$length > 0} {
          lappend found [list [$layer getName] $length $width]
        }
      }
      set previous $point
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Listing
# ---------------------------------------------------------------------------

set double {}
foreach name $trunk_layers {
  dict set double $name [expr {2 * [[$tech findLayer $name] getWidth]}]
}

puts [format "%-36s %5s  %-42s %s" net gates "Metal4 / Metal5 (um, width um)" "below Metal4 (um)"]
set checked 0
foreach name [lsort [dict keys $trunk]] {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend failures "$name is not routed"
    continue
  }
  set lengths {}
  set widths  {}
  set thin    0
  set longest_access 0
  foreach segment [segments $wire] {
    lassign $segment layer length width
    if {$layer eq "unread"} {
      lappend failures "$name has a junction or short path that is not read"
      continue
    }
    dict incr lengths $layer $length
    dict lappend widths $layer $width
    if {$layer in $trunk_layers} {
      if {$width < [dict get $double $layer]} {
        incr thin
      }
    } elseif {$length > $longest_access} {
      set longest_access $length
    }
  }
  set upper {}
  set lower {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [expr {double([dict get $lengths $layer]) / $dbu}]
    set width  [expr {double([tcl::mathfunc::min {*}[dict get $widths $layer]]) / $dbu}]
    if {$layer in $trunk_layers} {
      lappend upper [format "%s %.1f, %.2f" $layer $length $width]
    } else {
      lappend lower [format "%s %.1f" $layer $length]
    }
  }
  set gate_count [llength [lsort -unique [dict get $trunk $name]]]
  puts [format "%-36s %5d  %-42s %s" $name $gate_count [join $upper " / "] [join $lower " / "]]
  incr checked

  if {![llength $upper]} {
    lappend failures "$name has no wire on Metal4 or Metal5"
  }
  if {$thin} {
    lappend failures "$name has $thin segments on Metal4 or Metal5 below double width"
  }
  if {$longest_access > $access_um * $dbu} {
    lappend failures [format "%s runs %.1f um below Metal4, more than pin access (%.1f um)" \
      $name [expr {double($longest_access) / $dbu}] $access_um]
  }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

puts ""
puts [format "%-28s %6d" "unit gates" [llength $unit_gates]]
puts [format "%-28s %6d" "bank gates" [llength $bank_gates]]
puts [format "%-28s %6d" "gates reached from $root" [llength $reached]]
puts [format "%-28s %6d" "bank gates on trunk nets" $banks_on_trunk]
puts [format "%-28s %6d" "trunk nets checked" $checked]
foreach name $trunk_layers {
  puts [format "%-28s %6.2f um" "double width on $name" [expr {double([dict get $double $name]) / $dbu}]]
}
if {$checked == 0} {
  lappend failures "no trunk net was checked"
}
if {[llength $unit_gates] == 0} {
  lappend failures "no unit gate ($unit_gate) in the layout"
}
foreach failure $failures {
  puts $failure
}
if {[llength $failures]} {
  puts "TRUNK FAIL"
  exit 1
}
puts "TRUNK PASS"

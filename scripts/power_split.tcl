# ---------------------------------------------------------------------------
# power_split.tcl    Power by instance, clock tree and register
# ---------------------------------------------------------------------------

set corner slow_1p08V_125C
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set failures {}
foreach name {ODB SPEF SAIF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    lappend failures "input $name is missing"
  }
}
set sdc   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set work  [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/kuban_isp/power_split"}]
set scope [expr {[info exists ::env(SAIF_SCOPE)] ? $::env(SAIF_SCOPE) : "kuban_isp_tb/kuban_isp_tb/dut"}]
if {![file isfile $sdc]} {
  lappend failures "input $sdc is missing"
}
if {[llength $failures]} {
  puts [join $failures \n]
  puts "POWER_SPLIT FAIL"
  exit 1
}
file mkdir $work

# ---------------------------------------------------------------------------
# Design and activity
# ---------------------------------------------------------------------------

set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_ROLE)   slow
set ::env(SIGNOFF_CORNER) $corner
read_db $::env(ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macros} {
    lappend macros [$master getName]
    read_liberty $kit/sg13g2_sram/lib/[$master getName]_$corner.lib
  }
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)
read_saif -scope $scope $::env(SAIF)
report_activity_annotation

set scene [sta::cmd_scene]
set names {total sequential combinational clock macro pad}
set groups [sta::design_power $scene]
for {set index 0} {$index < [llength $names]} {incr index} {
  puts [format "design %-13s %s" [lindex $names $index] [lrange $groups [expr {4 * $index}] [expr {4 * $index + 3}]]]
}

proc pin_of {cell port} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  return ""
}

# An unconnected pin gives the net NULL
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc net_name {pin} {
  set net [net_of $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_full_name $net]
}

proc density {pin} {
  if {$pin eq ""} {
    return 0
  }
  return [lindex [get_property $pin activity] 0]
}

proc duty {pin} {
  if {$pin eq ""} {
    return 0
  }
  return [lindex [get_property $pin activity] 1]
}

# Driver cell of a pin's net, looking through buffers and delay cells
proc source_of {pin} {
  set net [net_of $pin]
  for {set hop 0} {$net ne "" && $hop < 8} {incr hop} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list "" [get_full_name $net]]
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
      return [list $cell [get_full_name $net]]
    }
    set net [net_of [pin_of $cell A]]
  }
  return [list "" ""]
}

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------

# Cells that the flow added carry no unit in their name. They are given
# the unit of the cells they drive, looking through further added cells.
proc load_unit {cell} {
  set units {}
  set front [list $cell]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach node $front {
      foreach output [get_pins -quiet -of_objects $node -filter "direction == output"] {
        set net [net_of $output]
        if {$net eq ""} {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set sink [get_cells -of_objects $load]
          if {[regexp {^(u_[a-z_]+)\.} [get_full_name $sink] -> unit]} {
            if {$unit ni $units} {
              lappend units $unit
            }
          } else {
            lappend next $sink
          }
        }
      }
    }
    if {[llength $units]} {
      break
    }
    set front $next
  }
  return [expr {[llength $units] == 1 ? [lindex $units 0] : [llength $units] ? "mixed" : "none"}]
}

# Groups follow design_power: macros, then cells whose every output is in
# the clock network, then sequential cells, then the rest.
set file [open $work/instances.csv w]
puts $file "instance,master,group,internal_w,switching_w,leakage_w,total_w,load_unit"
set registers {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  if {$total == 0.0} {
    continue
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
    }
  }
  if {$master in $macros} {
    set group macro
  } elseif {$clock} {
    set group clock
  } elseif {[regexp {^sg13g2_(s?dfr|dll|dlh|slgcp)} $master]} {
    set group register
    lappend registers $cell
  } else {
    set group combinational
  }
  set unit ""
  if {$group ne "clock" && ![regexp {^u_[a-z_]+\.} [get_full_name $cell]]} {
    set unit [load_unit $cell]
  }
  puts $file [format "%s,%s,%s,%.6e,%.6e,%.6e,%.6e,%s" [get_full_name $cell] $master $group \
    $internal $switching $leakage $total $unit]
}
close $file

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Each clock cell is listed with its driver and depth from the port, each
# clock pin that ends the tree with its driver and slew.
set cells [open $work/clock_cells.csv w]
puts $cells "instance,master,root,level,driver,gate,input_slew_ns,output_net"
set sinks [open $work/clock_sinks.csv w]
puts $sinks "pin,master,root,level,driver,gate,slew_ns,density"
foreach root {pix_clk ring_clk} {
  set queue [list [list [get_nets $root] 0 $root none]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level driver gate
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell   [get_cells -of_objects $pin]
      set name   [get_full_name $cell]
      set master [get_property $cell ref_name]
      set slew   [get_property $pin slew_max]
      set output ""
      foreach candidate [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $candidate]} {
          set output $candidate
        }
      }
      if {$output eq "" || [regexp {^sg13g2_(s?dfr|dll|dlh)} $master] || $master in $macros} {
        puts $sinks [format "%s,%s,%s,%d,%s,%s,%.4f,%.5e" [get_full_name $pin] $master $root \
          $level $driver $gate $slew [density $pin]]
        continue
      }
      set out_net [net_of $output]
      set out_name [expr {$out_net eq "" ? "" : [get_full_name $out_net]}]
      puts $cells [format "%s,%s,%s,%d,%s,%s,%.4f,%s" $name $master $root [expr {$level + 1}] \
        $driver $gate $slew $out_name]
      if {$out_net ne ""} {
        set below [expr {$master eq "sg13g2_slgcp_1" ? $name : $gate}]
        lappend queue [list $out_net [expr {$level + 1}] $name $below]
      }
    }
  }
}
close $cells
close $sinks

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# A register with its own Q on one input of the multiplexer that drives D
# loads when the select picks the other input. Other paths from Q back to
# D within three cells are written out as cones, whose load condition the
# aggregator works out from the cell functions and the leaf duties.
set file  [open $work/registers.csv w]
set cones [open $work/cones.csv w]
puts $file "instance,master,q_net,d_cell,d_source,feedback,select_net,load_level,select_duty,data_density,clock_density,q_density,d_density"
puts $cones "instance,cell,master,output_net,inputs"
set leaves {}
foreach cell $registers {
  set master [get_property $cell ref_name]
  if {$master eq "sg13g2_slgcp_1"} {
    continue
  }
  set q_net [net_name [pin_of $cell Q]]
  lassign [source_of [pin_of $cell D]] source d_net
  set feedback none
  set select ""
  set level ""
  set select_duty ""
  set data_density ""
  set source_name ""
  set source_master ""
  if {$source ne ""} {
    set source_name [get_full_name $source]
    set source_master [get_property $source ref_name]
  }
  if {[regexp {^sg13g2_mux2} $source_master]} {
    foreach {port value other} {A0 1 A1 A1 0 A0} {
      if {[lindex [source_of [pin_of $source $port]] 1] eq $q_net} {
        set feedback mux
        set select_pin [pin_of $source S]
        set select [net_name $select_pin]
        set level $value
        set select_duty [duty $select_pin]
        set data_density [density [pin_of $source $other]]
      }
    }
  }

  # Cone of D, three cells deep
  if {$feedback eq "none" && $source ne "" && $q_net ne ""} {
    set front [list $source]
    set rows  {}
    set seen  [list $source]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach node $front {
        set inputs {}
        set output [get_pins -quiet -of_objects $node -filter "direction == output"]
        foreach input [get_pins -quiet -of_objects $node -filter "direction == input"] {
          lassign [source_of $input] upstream net
          lappend inputs "[get_property $input lib_pin_name]=$net"
          if {$net eq $q_net} {
            set feedback logic
          }
          if {![dict exists $leaves $net]} {
            dict set leaves $net [duty $input]
          }
          if {$upstream ne "" && $upstream ni $seen && $depth < 2 &&
              ![regexp {^sg13g2_(s?dfr|dll|dlh|slgcp)} [get_property $upstream ref_name]] &&
              [get_property $upstream ref_name] ni $::macros} {
            lappend seen $upstream
            lappend next $upstream
          }
        }
        lappend rows [format "%s,%s,%s,%s" [get_full_name $node] [get_property $node ref_name] \
          [net_name [lindex $output 0]] [join $inputs ";"]]
      }
      set front $next
    }
    if {$feedback eq "logic"} {
      foreach row $rows {
        puts $cones "[get_full_name $cell],$row"
      }
    }
  }
  puts $file [format "%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%.5e,%.5e,%.5e" [get_full_name $cell] $master $q_net $source_name \
    $source_master $feedback $select $level $select_duty $data_density [density [pin_of $cell CLK]] \
    [density [pin_of $cell Q]] [density [pin_of $cell D]]]
}
close $file
close $cones

set file [open $work/leaves.csv w]
puts $file "net,duty"
dict for {net value} $leaves {
  puts $file "$net,$value"
}
close $file

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

set file [open $work/clock_gates.csv w]
puts $file "instance,clock_net,gated_net,enable_duty,test_duty,gated_density"
foreach cell [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
  puts $file [format "%s,%s,%s,%.4f,%.4f,%.5e" [get_full_name $cell] [net_name [pin_of $cell CLK]] \
    [net_name [pin_of $cell GCLK]] [duty [pin_of $cell GATE]] [duty [pin_of $cell SCE]] \
    [density [pin_of $cell GCLK]]]
}
close $file

puts "POWER_SPLIT PASS $work"

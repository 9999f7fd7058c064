# ---------------------------------------------------------------------------
# spef_scale.tcl    Capacitance scale of a corner's parasitics
# ---------------------------------------------------------------------------

# The total capacitance of a SPEF file in pF: the sum of its nets' totals
# (*D_NET), times its capacitance unit. A file without nets or without a
# unit that reads as pF is an error.
proc spef_total_capacitance {path} {
  set file [open $path]
  set unit ""
  set total 0.0
  set nets 0
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set total [expr {$total + [lindex $line 2]}]
      incr nets
    } elseif {[string match {\*C_UNIT *} $line]} {
      if {![regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit]} {
        close $file
        error "spef_scale: $path: capacitance unit '$line' is not in pF"
      }
    }
  }
  close $file
  if {$unit eq ""} {
    error "spef_scale: $path has no *C_UNIT line"
  }
  if {$nets == 0 || $total <= 0.0} {
    error "spef_scale: $path has no net with capacitance"
  }
  return [list [expr {$total * $unit}] $nets]
}

# A corner's file must hold the extraction's capacitance times the corner's
# factor, to 0.1%. adjust_rc scales the extraction as it was made, not the
# figures of an earlier adjust_rc, so a factor given relative to another
# corner shows here.
proc check_spef_scale {extracted corner factor} {
  lassign [spef_total_capacitance $extracted] base base_nets
  lassign [spef_total_capacitance $corner] scaled scaled_nets
  if {$base_nets != $scaled_nets} {
    error "spef_scale: $corner has $scaled_nets nets, $extracted $base_nets"
  }
  set ratio [expr {$scaled / $base}]
  puts [format "spef_scale: %s at %.4f of %s (%d nets), factor %.4f" \
    [file tail $corner] $ratio [file tail $extracted] $base_nets $factor]
  if {abs($ratio / $factor - 1.0) > 0.001} {
    error [format "spef_scale: %s holds %.4f of the extracted capacitance, not %.4f" \
      [file tail $corner] $ratio $factor]
  }
}

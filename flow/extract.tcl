# ---------------------------------------------------------------------------
# extract.tcl    Parasitics at the sign-off corners
# ---------------------------------------------------------------------------

set prefix $::env(EXTRACT_PREFIX)

# Extraction rewrites the router's wires, so it runs in a session of its
# own that writes no database.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${prefix}_typ.spef

# A routed net whose wires reach none of its pins is extracted with an
# empty connection list, which no timer can read
set spef [open ${prefix}_typ.spef]
set previous ""
set empty {}
while {[gets $spef line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    set names(*$index) $name
  }
  regexp {^\*D_NET (\S+)} $line -> net
  if {$line eq "*CAP" && $previous eq "*CONN"} {
    lappend empty $names($net)
  }
  set previous $line
}
close $spef
if {[llength $empty]} {
  error "extract: [llength $empty] nets with no connection to their pins: $empty"
}

# The slow and fast corners scale the capacitance and keep the resistance,
# as the sign-off command's corners do. adjust_rc scales the extraction as
# it was made, not the figures of the last adjust_rc, so each corner gives
# its own factor. Each file is then read back against the extraction.
adjust_rc -cc_factor $::env(RC_SLOW) -gndc_factor $::env(RC_SLOW)
write_spef ${prefix}_slow.spef
adjust_rc -cc_factor $::env(RC_FAST) -gndc_factor $::env(RC_FAST)
write_spef ${prefix}_fast.spef

source flow/spef_scale.tcl
check_spef_scale ${prefix}_typ.spef ${prefix}_slow.spef $::env(RC_SLOW)
check_spef_scale ${prefix}_typ.spef ${prefix}_fast.spef $::env(RC_FAST)

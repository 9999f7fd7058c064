# ---------------------------------------------------------------------------
# bank_on_trunk.tcl    Layout copy with a bank gate on the trunk
# ---------------------------------------------------------------------------

source flow/clock_tree.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

# First bank gate of the first unit that has one, by name
set bank ""
dict for {unit banks} [gate_kinds] {
  if {[llength $banks]} {
    set bank [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] 0]
    break
  }
}
if {$bank eq ""} {
  error "bank_on_trunk: the layout has no bank gate"
}

# Its CLK moves onto the trunk net that clocks its unit gate
set trunk_net [[$unit findITerm CLK] getNet]
set clock_pin [$bank findITerm CLK]
$clock_pin disconnect
$clock_pin connect $trunk_net
puts "bank_on_trunk: [$bank getName] CLK on [$trunk_net getName], beside [$unit getName]"

write_db $::env(BAD_ODB)

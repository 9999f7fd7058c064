# ---------------------------------------------------------------------------
# polarity_unknown_cell.tcl    ECO layout copy with one unlisted cell
# ---------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]

# One inverter at the core origin, named as no ECO step names a cell
set master [[ord::get_db] findMaster sg13g2_inv_1]
if {$master eq "NULL"} {
  error "polarity_unknown_cell: no sg13g2_inv_1 in the database"
}
set inst [odb::dbInst_create $block $master spare_inverter]
if {$inst eq "NULL"} {
  error "polarity_unknown_cell: the layout already holds spare_inverter"
}
set core [$block getCoreArea]
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus PLACED
puts "polarity_unknown_cell: [$inst getName] ([$master getName]) placed at the core origin"

write_db $::env(BAD_ODB)

# ---------------------------------------------------------------------------
# polarity_final.tcl    Fill and views of the finished ECO
# ---------------------------------------------------------------------------

source flow/corners.tcl

read_db $build/polarity/antenna/$top.odb
set out $build/polarity/final

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Only the gaps that the ECO opened are filled. The start's own fill cells
# stay where they are, under their own names.
filler_placement -prefix $::env(POLARITY_FILL_PREFIX) $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_db  $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/$top.v

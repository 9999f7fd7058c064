# ---------------------------------------------------------------------------
# finish.tcl    Fill, supplies and final views
# ---------------------------------------------------------------------------

source flow/corners.tcl

read_db $build/eco/$top.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_db  $build/final/$top.odb
write_def $build/final/$top.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final/$top.v

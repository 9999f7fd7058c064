# ---------------------------------------------------------------------------
# congestion.tcl    Global-route congestion picture
# ---------------------------------------------------------------------------

source flow/corners.tcl

read_db $build/global_route/$top.odb
routing_model
global_route -congestion_iterations 50

# The picture is drawn in a window that is never shown
gui::show "source flow/congestion_image.tcl" false

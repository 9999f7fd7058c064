# ---------------------------------------------------------------------------
# congestion_image.tcl    Heat map view saved as a picture
# ---------------------------------------------------------------------------

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -width 900 $::env(BUILD)/global_route/congestion.png

source [file dirname [info script]]/setup.tcl
read_db $::env(BUILD_DIR)/place.odb

# cells, macros and the upper straps, without the dense lower grid
gui::set_display_controls "Layers/*" visible false
foreach layer {M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::fit
save_image -width 1600 $::env(BUILD_DIR)/reports/place.png

source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $::build/$stage.odb

# cells, macros, pins and the M5 straps; signal routing and the lower grid hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 900 [file normalize $::build/$stage.png]

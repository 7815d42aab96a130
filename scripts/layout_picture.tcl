# layout picture of a database: openroad -gui -exit with BEQ_ODB and BEQ_PNG set
read_db $::env(BEQ_ODB)
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::fit
set width [lindex [array get ::env BEQ_WIDTH] 1]
if {$width eq ""} {
  set width 1600
}
save_image -width $width $::env(BEQ_PNG)

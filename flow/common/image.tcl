# Picture of the placed or the routed level, without rows and supply straps

set stage 3_3_place_gp
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
set name [dict get {3_3_place_gp placed 6_final routed} $stage]

read_db $::env(RESULTS_DIR)/$stage.odb
gui::set_display_controls "Rows" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_$name.png

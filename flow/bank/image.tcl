# Picture of the placed bank, without rows and supply straps

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
gui::set_display_controls "Rows" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $::env(REPORTS_DIR)/llc_bank_placed.png

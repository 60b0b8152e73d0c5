# Pictures of the error log ECO: the die, and the CSR block at the west strip

read_db $::env(ERROR_LOG_IMAGE_DB)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ERROR_LOG_BASE_DB)
set base_block [[$base_db getChip] getBlock]

# New cells and their signal nets, in the first highlight colour (green)
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [$base_block findInst [$inst getName]] ne "NULL"} continue
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        gui::highlight_net [$net getName] 0
      }
    }
    incr added
  }
  puts "error log image: $added new cells highlighted"
  save_image -width 1400 $::env(ERROR_LOG_IMAGE)_die.png
  save_image -area $::env(ERROR_LOG_IMAGE_AREA) -width 700 $::env(ERROR_LOG_IMAGE)_csr.png
} false

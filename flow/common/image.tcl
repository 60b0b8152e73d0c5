# Pictures of the placed or the routed level

set stage 3_3_place_gp
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
set name [dict get {3_3_place_gp placed 6_final routed} $stage]
set picture $::env(REPORTS_DIR)/$::env(DESIGN_NAME)_$name

read_db $::env(RESULTS_DIR)/$stage.odb
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $picture.png

# Macros, cells and clock tree, without supply nets or signal routing. Display
# controls act only in a GUI session, so this picture is drawn in one. The
# detailed view draws cells smaller than a pixel, which they are at the top.
gui::show {
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Detailed view" visible true

  # Clock tree in magenta. Nets that reach only registers are left out, since
  # at the top they would cover the cells of the west strip.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && !([$master getType] eq "CORE" && [$master isSequential])} {
        set leaf 0
      }
    }
    if {!$leaf} {
      gui::highlight_net [$net getName] 3
    }
  }

  # Bank labels, since the viewer draws their names with escaped brackets
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "llc_bank"} continue
    gui::set_display_controls "Misc/Instances/Names" visible false
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y [string map {\\ {}} [$inst getName]] center black 16
  }

  save_image -width 1000 ${picture}_cells.png
} false

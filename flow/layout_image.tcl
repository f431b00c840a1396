foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# macros and the signal wires of the two upper routing layers; cells, the lower layers, the
# grid's top metals and the supply nets are left out, since at this size they only add noise
gui::set_display_controls "*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/Metal2" visible false
gui::set_display_controls "Layers/Metal3" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Heat Maps/*" visible false

# the viewer needs the area spelled out when it runs without a screen
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
save_image -area $area -width 560 $::env(IMAGE_FILE)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the open router's global routes of the same placement, with the flow's layers and
# adjustments, for the heat map alone
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route_layers.tcl
global_route -allow_congestion

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowNumbers 0
gui::set_heatmap Routing GridX 30
gui::set_heatmap Routing GridY 30
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
save_image -area $area -width 400 $::env(IMAGE_FILE)

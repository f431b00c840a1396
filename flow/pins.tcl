source $::env(FLOW_DIR)/floorplan_util.tcl

# pixel side east, register port north above reg_if, core clock, reset and scan south
set die [[ord::get_db_block] getDieArea]
set desc [[lindex [macros_of $::desc_master] 0] getBBox]
set span [[lindex [macros_of $::span_master] 0] getBBox]
set bank [[lindex [macros_of $::chord_master] 0] getBBox]

set north_from [microns [expr { [$desc xMax] + [dbu 20] }]]
set north_to [microns [expr { [$die xMax] - [dbu 20] }]]
set south_from [microns [$bank xMax]]
set south_to [microns [$span xMax]]

set_io_pin_constraint -region right:* \
  -pin_names [get_ports {vid_* key_* clk_pix rst_pix_n}]
set_io_pin_constraint -region top:${north_from}-${north_to} \
  -pin_names [get_ports {reg_* clk_ctl rst_ctl_n}]
set_io_pin_constraint -region bottom:${south_from}-${south_to} \
  -pin_names [get_ports {clk_core rst_core_n scan_*}]

source $::env(FLOW_DIR)/floorplan_util.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

hold_macro_clocks

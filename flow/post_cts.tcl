source $::env(FLOW_DIR)/floorplan_util.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

mend_clock_roots
estimate_parasitics -placement
place_macro_clocks $::env(SRAM_CLOCK_EARLY)
detailed_placement

# port budgets follow the tree once it stands, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -corner slow -digits 3
report_clock_skew -corner slow -digits 3

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

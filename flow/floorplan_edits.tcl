source $::env(FLOW_DIR)/floorplan_util.tcl
source $::env(FLOW_DIR)/ties.tcl

source $::env(FLOW_DIR)/scan_replace.tcl
share_ties 0

# nets kept by name for late changes
# repair rebuilds logic cones and would fold these nets into new gates, so they are held
set kept 0
foreach net [[ord::get_db_block] getNets] {
  set name [plain_name $net]
  if { $name == "u_reg_if.status_read" || $name == "u_reg_if.read_strobe"
       || ($::env(KEEP_INSERT_ENABLE) && [string match *.u_sorter.insert_enable $name]) } {
    $net setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 913 "$kept nets held for late changes"

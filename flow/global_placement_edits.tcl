source $::env(FLOW_DIR)/floorplan_util.tcl
source $::env(FLOW_DIR)/ties.tcl

share_ties 1
global_connect

# the lane regions only steer global placement. Cells that later steps add (repair buffers,
# clock tree cells) join no group, and the legalizer and the tree builder would then keep them
# out of the regions, up to 800 um from their loads, so the regions go once placement stands.
set block [ord::get_db_block]
set count [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 912 "$count lane regions released after global placement"

# the capture flops held at their pins are freed for legalization
if { [info exists ::env(CAPTURE_AT_PINS)] && $::env(CAPTURE_AT_PINS) } {
  source $::env(FLOW_DIR)/capture_flops.tcl
  foreach entry [capture_flops] {
    [lindex $entry 0] setPlacementStatus PLACED
  }
}

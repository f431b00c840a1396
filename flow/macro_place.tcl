source $::env(FLOW_DIR)/floorplan_util.tcl

foreach entry [macro_plan] {
  lassign $entry inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 910 "[plain_name $inst] $orient at [microns $x] [microns $y]"
}

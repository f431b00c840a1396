source $::env(FLOW_DIR)/floorplan_util.tcl
source $::env(FLOW_DIR)/spares.tcl

# the derivative places the macros' capture flops by their pins, ahead of the scan chains that
# follow placement, and global placement works around them
if { [info exists ::env(CAPTURE_AT_PINS)] && $::env(CAPTURE_AT_PINS) } {
  source $::env(FLOW_DIR)/capture_flops.tcl
  set captured [capture_flops]
  foreach entry $captured {
    lassign $entry flop x y
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
  }
  utl::info FLW 914 "[llength $captured] capture flops fixed at their macro pins"
}

source $::env(FLOW_DIR)/scan_stitch.tcl

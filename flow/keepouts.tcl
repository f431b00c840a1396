source $::env(FLOW_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set keepout $::env(MACRO_KEEPOUT)

# the macro step leaves soft blockages over the lane channels, which would keep the capture
# flops away from the bank pins, so they are removed and the cut rows alone keep cells out
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
  }
}
cut_rows -halo_width_x $keepout -halo_width_y $keepout

# west channel
# wires from the flattener pass the west ends of the banks on their way into the lane channels,
# so no cell stands between the banks and the core edge
set west [[lindex [lane_macros $::chord_master 0] 1] getBBox]
set top [[lindex [lane_macros $::chord_master [expr { [lane_count] - 1 }]] 0] getBBox]
lassign [core_box] x0 y0 x1 y1
if { [$west xMin] > $x0 } {
  odb::dbBlockage_create $block $x0 $y0 [$west xMin] [$top yMax]
}

# channel mouths
# the lane channels empty into the bus channel at their east end. A soft blockage there keeps
# the global placer from packing cells into the mouth, which the lane's wires need
set mouth_length [dbu 40]
for { set lane 0 } { $lane < [lane_count] } { incr lane } {
  lassign [lane_macros $::chord_master $lane] bank_a bank_b
  set top [[$bank_a getBBox] yMin]
  set bottom [[$bank_b getBBox] yMax]
  set east [[$bank_a getBBox] xMax]
  set blockage [odb::dbBlockage_create $block [expr { $east - $mouth_length }] \
    [expr { $bottom + [dbu $keepout] }] [expr { $east + [dbu $keepout] }] [expr { $top - [dbu $keepout] }]]
  $blockage setSoft
}

# lane regions
# only registers keep their names, so each group takes the logic cones in front of them too.
# Registers alone would sit far from the gates that feed them.
proc sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] == "BLOCK" || [$master isSequential]
                 || [string match sg13g2_*gcp* [$master getName]] }]
}

proc add_with_cone { group inst } {
  set stack [list $inst]
  while { [llength $stack] } {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [$inst getGroup] != "NULL" } {
      continue
    }
    $group addInst $inst
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [set net [$iterm getNet]] == "NULL" } {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if { [$driver isOutputSignal] && [$source getGroup] == "NULL" && ![sequential $source] } {
          lappend stack $source
        }
      }
    }
  }
}

proc lane_region { name x1 y1 x2 y2 pattern } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" && [regexp $pattern [plain_name $inst]] } {
      add_with_cone $group $inst
    }
  }
  set area 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set share [expr { $area / (double($x2 - $x1) * ($y2 - $y1)) }]
  utl::info FLW 911 "$name: [llength [$group getInsts]] cells, [format %.0f [expr { 100 * $share }]]% of the region"
}

# capture flops and crossing units in the lane channel, queue, sorter and span former under
# the span buffer
set margin [dbu $keepout]
for { set lane 0 } { $lane < [lane_count] } { incr lane } {
  lassign [lane_macros $::chord_master $lane] bank_a bank_b
  set prefix "^g_lane\\\[$lane\\\]\\.u_lane\\."
  lane_region lane${lane}_channel [[$bank_b getBBox] xMin] [expr { [[$bank_b getBBox] yMax] + $margin }] \
    [[$bank_a getBBox] xMax] [expr { [[$bank_a getBBox] yMin] - $margin }] "${prefix}(g_cross|g_bank)"

  set span [[lindex [lane_macros $::span_master $lane] 0] getBBox]
  if { $lane == 0 } {
    set floor [lindex [core_box] 1]
  } else {
    set floor [[[lindex [lane_macros $::span_master [expr { $lane - 1 }]] 0] getBBox] yMax]
  }
  lane_region lane${lane}_spans [$span xMin] [expr { $floor + $margin }] [$span xMax] \
    [expr { [$span yMin] - $margin }] "${prefix}(u_queue|u_sorter|u_spans)\\."
}

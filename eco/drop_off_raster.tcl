# change 1: a lane offers its sorter only crossings left of column 1920
# The gate sits on head_valid ahead of the insert enable's NOR2B, so the
# sorter's compare-and-shift loop (entry_valid[15] to the entries) keeps its
# wires and only the path from the head register grows.

set block [ord::get_db_block]
set lane 0
while { [$block findNet "g_lane\\\[$lane\\\].u_lane.u_sorter.insert_enable"] != "NULL" } {
  set prefix "g_lane\\\[$lane\\\].u_lane"
  set cluster lane$lane

  # the insert enable's driver: NOR2B of entry_valid[15] (A) and head_valid (B_N)
  set enable [find_net $prefix.u_sorter.insert_enable]
  set driver [[driver_of $enable] getInst]
  if { [[$driver getMaster] getName] != "sg13g2_nor2b_1" } {
    utl::error ECO 11 "[$enable getName] is driven by [[$driver getMaster] getName], not a NOR2B"
  }
  set head_valid [[pin_of $driver B_N] getNet]
  if { [$head_valid getName] != "$prefix.u_queue.head_valid" } {
    utl::error ECO 12 "[$driver getName]/B_N is on [$head_valid getName], not head_valid"
  }
  for { set bit 7 } { $bit < 16 } { incr bit } {
    set x($bit) [find_net "$prefix.u_queue.head_x\\\[$bit\\\]"]
  }

  # x >= 1920 unless negative: bits 14 to 11 clear and bits 10 to 7 not all set
  set top_pair [gate $cluster sg13g2_nor2_1 change1 [list A $x(14) B $x(13)] Y $prefix.u_sorter.x_14_13_clear]
  set mid_pair [gate $cluster sg13g2_nor2_1 change1 [list A $x(12) B $x(11)] Y $prefix.u_sorter.x_12_11_clear]
  set below_2048 [gate $cluster sg13g2_and2_1 change1 [list A $top_pair B $mid_pair] X $prefix.u_sorter.below_2048]
  set high_pair [gate $cluster sg13g2_nand2_1 change1 [list A $x(10) B $x(9)] Y $prefix.u_sorter.x_10_9_not_set]
  set low_pair [gate $cluster sg13g2_nand2_1 change1 [list A $x(8) B $x(7)] Y $prefix.u_sorter.x_8_7_not_set]
  set below_1920_low [gate $cluster sg13g2_or2_1 change1 [list A $high_pair B $low_pair] X $prefix.u_sorter.low_below_1920]
  set off_raster [gate $cluster sg13g2_a21oi_1 change1 \
    [list A1 $below_2048 A2 $below_1920_low B1 $x(15)] Y $prefix.u_sorter.off_raster]

  # offered = head_valid, or 0 off the raster (A1 stays on its tie-low net)
  set offered [gate $cluster sg13g2_mux2_1 change1 \
    [list A0 $head_valid S $off_raster] X $prefix.u_sorter.offered]
  rewire $driver B_N $offered

  incr lane
}
if { $lane == 0 } {
  utl::error ECO 13 "no lane's insert enable found"
}
utl::info ECO 21 "change 1: $lane lanes, [dict size $::used_cells] spare gates"

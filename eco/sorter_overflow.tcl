# change 2: sticky sorter-overflow flag in status bit 5
# lanes: overflow = offered & entry_valid[15], registered on the free clk_core
# bridge: event source of the four-phase crossing, as rtl/event_src.sv
# reg_if: event destination, sticky bit and read data, as rtl/event_dst.sv and rtl/reg_if.sv

set block [ord::get_db_block]

# A spare flop's output net, which also carries its scan chain, takes the name of the
# RTL register it becomes, so that equivalence and crossing checks pair the two. Its D
# leaves the tie once its source exists.
proc spare_register { cluster change name { d "" } } {
  set inst [take_spare $cluster sg13g2_sdfrbpq_1 $change]
  set output [output_net $inst Q]
  if { [[ord::get_db_block] findNet $name] != "NULL" } {
    utl::error ECO 17 "net $name exists already"
  }
  $output rename $name
  if { $d != "" } {
    rewire $inst D $d
  }
  return $inst
}

# a spare flop must share the clock port and the reset source of the logic it joins
proc check_domain { inst reference port } {
  set clock [net_root [[pin_of $inst CLK] getNet]]
  if { $clock != "port $port" } {
    utl::error ECO 15 "[$inst getName] is clocked from $clock, not $port"
  }
  set reset [net_root [[pin_of $inst RESET_B] getNet]]
  set expected [net_root [[pin_of $reference RESET_B] getNet]]
  if { $reset != $expected } {
    utl::error ECO 16 "[$inst getName] is reset from $reset, [$reference getName] from $expected"
  }
}

# lanes
set overflows {}
set lane 0
while { [$block findNet "g_lane\\\[$lane\\\].u_lane.u_sorter.insert_enable"] != "NULL" } {
  set prefix "g_lane\\\[$lane\\\].u_lane"
  set cluster lane$lane
  set driver [[driver_of [find_net $prefix.u_sorter.insert_enable]] getInst]

  # the NOR2B's inputs: entry_valid[15] and the crossing offered (head_valid without change 1)
  set full [[pin_of $driver A] getNet]
  set offered [[pin_of $driver B_N] getNet]
  set term [gate $cluster sg13g2_and2_1 change2 [list A $offered B $full] X $prefix.u_sorter.overflow]
  set register [spare_register $cluster change2 $prefix.overflow $term]
  check_domain $register [[driver_of [register_output {u_overrun_src.req$*}]] getInst] clk_core

  # the lane's BUF_4 drives the long wire to the bridge cluster
  set lane_flag [gate $cluster sg13g2_buf_4 change2 [list A [output_net $register Q]] X $prefix.overflow_to_bridge]
  lappend overflows $lane_flag
  lappend ::lane_registers $register
  incr lane
}
if { $lane != 3 } {
  utl::error ECO 14 "the bridge logic is written for 3 lanes, found $lane"
}
lassign $overflows flag0 flag1 flag2

# bridge: registers first, so that their outputs can feed the gates
set pending [spare_register bridge change2 u_sorter_overflow_src.pending]
set request [spare_register bridge change2 u_sorter_overflow_src.req]
set ack_stage1 [spare_register bridge change2 u_sorter_overflow_src.u_ack_sync.stage1]
set ack_stage2 [spare_register bridge change2 u_sorter_overflow_src.u_ack_sync.stage2 [output_net $ack_stage1 Q]]
foreach register [list $pending $request $ack_stage1 $ack_stage2] {
  check_domain $register [[driver_of [register_output {u_overrun_src.req$*}]] getInst] clk_core
}
set pending_q [output_net $pending Q]
set request_q [output_net $request Q]
set ack_q [output_net $ack_stage2 Q]

# event = any lane's flag
set idle_01 [gate bridge sg13g2_nor2_1 change2 [list A $flag0 B $flag1] Y u_sorter_overflow_src.lanes_0_1_clear]
set flag2_n [gate bridge sg13g2_inv_1 change2 [list A $flag2] Y u_sorter_overflow_src.lane_2_clear]
set event [gate bridge sg13g2_nand2_1 change2 [list A $idle_01 B $flag2_n] Y u_sorter_overflow_src.event_pulse]
set event_n [gate bridge sg13g2_and2_1 change2 [list A $idle_01 B $flag2_n] X u_sorter_overflow_src.event_clear]

# req <= !ack & (req | pending | event)
set quiet [gate bridge sg13g2_nor2_1 change2 [list A $request_q B $pending_q] Y u_sorter_overflow_src.quiet]
set request_d [gate bridge sg13g2_a21oi_1 change2 [list A1 $quiet A2 $event_n B1 $ack_q] Y u_sorter_overflow_src.req_next]

# pending <= (req | ack) & (event | pending)
set busy [gate bridge sg13g2_or2_1 change2 [list A $request_q B $ack_q] X u_sorter_overflow_src.busy]
set pending_n [gate bridge sg13g2_o21ai_1 change2 [list A1 $event A2 $pending_q B1 $busy] Y u_sorter_overflow_src.pending_clear]
set pending_d [gate bridge sg13g2_inv_1 change2 [list A $pending_n] Y u_sorter_overflow_src.pending_next]
rewire $pending D $pending_d
rewire $request D $request_d

# reg_if: request synchronizer, ack, event pulse and the sticky bit
set request_stage1 [spare_register reg_if change2 u_reg_if.u_sorter_overflow_dst.u_req_sync.stage1 $request_q]
set request_stage2 [spare_register reg_if change2 u_reg_if.u_sorter_overflow_dst.u_req_sync.stage2 \
  [output_net $request_stage1 Q]]
set ack [spare_register reg_if change2 u_reg_if.u_sorter_overflow_dst.ack [output_net $request_stage2 Q]]
set pulse [spare_register reg_if change2 u_reg_if.u_sorter_overflow_dst.event_pulse]
set sticky [spare_register reg_if change2 u_reg_if.sorter_overflow]
foreach register [list $request_stage1 $request_stage2 $ack $pulse $sticky] {
  check_domain $register [[driver_of [register_output {u_reg_if.u_overrun_dst.ack$*}]] getInst] clk_ctl
}
set request_sync [output_net $request_stage2 Q]
set ack_out [output_net $ack Q]
set pulse_q [output_net $pulse Q]
set sticky_q [output_net $sticky Q]
rewire $ack_stage1 D $ack_out

# event_pulse <= req & !ack
set ack_n [gate reg_if sg13g2_inv_1 change2 [list A $ack_out] Y u_reg_if.u_sorter_overflow_dst.ack_clear]
set pulse_d [gate reg_if sg13g2_and2_1 change2 [list A $request_sync B $ack_n] X u_reg_if.u_sorter_overflow_dst.event_next]
rewire $pulse D $pulse_d

# sticky <= (sticky & !status_read) | event_pulse
set status_read [find_net u_reg_if.status_read]
set kept [gate reg_if sg13g2_mux2_1 change2 [list A0 $sticky_q S $status_read] X u_reg_if.sorter_overflow_kept]
set sticky_d [gate reg_if sg13g2_or2_1 change2 [list A $kept B $pulse_q] X u_reg_if.sorter_overflow_next]
rewire $sticky D $sticky_d

# reg_rdata[5] <= old | (status_read & sticky & !bridge_finish)
# The bridge ack synchronizer resets to 1, so its flops hold the complement
# (the scan flop has a reset and no set): stage2's output is !bridge_ack.
set rdata [register_output {u_reg_if.reg_rdata\\\[5\\\]$*}]
set rdata_reg [[driver_of $rdata] getInst]
set old_d [[pin_of $rdata_reg D] getNet]
set bridge_req [register_output {u_reg_if.bridge_req$_*PP0*}]
set bridge_ack_n [register_output {u_reg_if.u_bridge_ack_sync.stage2$_*PP1*}]
set bridge_req_n [gate reg_if sg13g2_inv_1 change2 [list A $bridge_req] Y u_reg_if.bridge_req_n]
set status_bit [gate reg_if sg13g2_and2_1 change2 [list A $status_read B $sticky_q] X u_reg_if.sorter_overflow_read]
set term_n [gate reg_if sg13g2_o21ai_1 change2 \
  [list A1 $bridge_req_n A2 $bridge_ack_n B1 $status_bit] Y u_reg_if.sorter_overflow_read_n]
set old_n [gate reg_if sg13g2_nor2_1 change2 [list A $old_d B $old_d] Y u_reg_if.reg_rdata_5_old_n]
set rdata_d [gate reg_if sg13g2_nand2_1 change2 [list A $old_n B $term_n] Y u_reg_if.reg_rdata_5_next]
rewire $rdata_reg D $rdata_d

utl::info ECO 22 "change 2: [llength [dict keys $::used_cells]] spare cells in use"

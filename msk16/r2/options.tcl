# revision 2: option register 0x805 in reg_if, its synchronizer in the bridge cluster, the
# upper-box gate at the flattener's attribute copy and keep_off_raster in each lane
# ::found comes from msk16/r2/find_nets.py

set block [ord::get_db_block]

# a spare flop's output net takes the name of the RTL register it becomes
proc spare_register { cluster name { d "" } } {
  set inst [take_spare $cluster sg13g2_sdfrbpq_1 options]
  set output [output_net $inst Q]
  if { [[ord::get_db_block] findNet $name] != "NULL" } {
    utl::error ECO 40 "net $name exists already"
  }
  $output rename $name
  if { $d != "" } {
    rewire $inst D $d
  }
  return $inst
}

proc check_clock { inst port } {
  set clock [net_root [[pin_of $inst CLK] getNet]]
  if { $clock != "port $port" } {
    utl::error ECO 41 "[$inst getName] is clocked from $clock, not $port"
  }
}

proc reset_root { inst } {
  return [net_root [[pin_of $inst RESET_B] getNet]]
}

# tie net of a cluster, low or high
proc cluster_tie { cluster level } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_${cluster}_tie${level}_* [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          return [$iterm getNet]
        }
      }
    }
  }
  utl::error ECO 42 "cluster $cluster has no tie$level net"
}

# NAND2 and NOR2 taken from the cluster's AOI cells where its own run out
proc nand_from_a21oi { cluster a b name } {
  return [gate $cluster sg13g2_a21oi_1 options [list A1 $a A2 $b B1 [cluster_tie $cluster lo]] Y $name]
}

proc nand_from_o21ai { cluster a b name } {
  return [gate $cluster sg13g2_o21ai_1 options [list A1 $a A2 [cluster_tie $cluster lo] B1 $b] Y $name]
}

# the spare cluster nearest a cell
proc nearest_cluster { inst } {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  set sums {}
  foreach spare [[ord::get_db_block] getInsts] {
    if { [regexp {^spare_(reg_if|[a-z]+[0-9]*)_} [$spare getName] -> cluster] } {
      lassign [$spare getLocation] sx sy
      dict lappend sums $cluster [list $sx $sy]
    }
  }
  dict for { cluster points } $sums {
    set cx 0.0
    set cy 0.0
    foreach point $points {
      set cx [expr { $cx + [lindex $point 0] }]
      set cy [expr { $cy + [lindex $point 1] }]
    }
    set distance [expr { abs($cx / [llength $points] - $x) + abs($cy / [llength $points] - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $cluster
      set best_distance $distance
    }
  }
  utl::info ECO 43 "cluster $best is [format %.0f [expr { $best_distance / 1000.0 }]] um from [$inst getName]"
  return $best
}

proc found_net { key } {
  return [find_net $::found($key)]
}

# reference registers of the three domains
set ctl_reference [[driver_of [register_output {u_reg_if.req_pin$*}]] getInst]
set core_reference [[driver_of [register_output {u_reg_bridge_core.ack$*}]] getInst]

# option registers in reg_if, released when either domain's synchronized reset ends
set upper [spare_register reg_if u_reg_if.upper_boxes]
set keep [spare_register reg_if u_reg_if.keep_off_raster]
foreach register [list $upper $keep] {
  check_clock $register clk_ctl
  if { [reset_root $register] != [reset_root $ctl_reference] } {
    utl::error ECO 44 "[$register getName] is not reset with reg_if"
  }
}
set ctl_reset [[pin_of $upper RESET_B] getNet]

# synchronizer in the bridge cluster, reset with the core
set upper_stage1 [spare_register bridge u_options_sync.stage1\\\[0\\\] [output_net $upper Q]]
set keep_stage1 [spare_register bridge u_options_sync.stage1\\\[1\\\] [output_net $keep Q]]
set upper_stage2 [spare_register bridge u_options_sync.stage2\\\[0\\\] [output_net $upper_stage1 Q]]
set keep_stage2 [spare_register bridge u_options_sync.stage2\\\[1\\\] [output_net $keep_stage1 Q]]
foreach register [list $upper_stage1 $keep_stage1 $upper_stage2 $keep_stage2] {
  check_clock $register clk_core
  if { [reset_root $register] != [reset_root $core_reference] } {
    utl::error ECO 45 "[$register getName] is not reset with the core"
  }
}
set core_reset [[pin_of $upper_stage1 RESET_B] getNet]

set options_reset [gate grid21 sg13g2_or2_1 options [list A $ctl_reset B $core_reset] X options_rst_n]
rewire $upper RESET_B $options_reset
rewire $keep RESET_B $options_reset

set upper_q [output_net $upper Q]
set keep_q [output_net $keep Q]

# address 0x805: the local page (0x800 to 0x80F) with bits 3 to 0 at 0101
set a0 [register_output {u_reg_if.addr_pin\\\[0\\\]$*}]
set a1 [register_output {u_reg_if.addr_pin\\\[1\\\]$*}]
set a2 [register_output {u_reg_if.addr_pin\\\[2\\\]$*}]
set a3 [register_output {u_reg_if.addr_pin\\\[3\\\]$*}]
set bits_3_1 [gate reg_if sg13g2_nor2_1 options [list A $a1 B $a3] Y u_reg_if.options_bits_3_1]
set bits_2_0 [gate bridge sg13g2_nand2_1 options [list A $a2 B $a0] Y u_reg_if.options_bits_2_0_n]
set page [gate bridge sg13g2_nand2_1 options [list A [found_net local_page] B $bits_3_1] Y u_reg_if.options_page_n]
set options_hit_n [gate reg_if sg13g2_or2_1 options [list A $page B $bits_2_0] X u_reg_if.options_hit_n]

# writes
set write_pin [register_output {u_reg_if.write_pin$*}]
set write_strobe_n [nand_from_a21oi bridge [found_net local_strobe] $write_pin u_reg_if.write_strobe_n]
set options_write [gate reg_if sg13g2_nor2_1 options [list A $write_strobe_n B $options_hit_n] Y u_reg_if.options_write]

# a descriptor write to 0x120 to 0x17F sets upper_boxes when it completes
set b5 [register_output {u_reg_if.bridge_addr\\\[5\\\]$*}]
set b6 [register_output {u_reg_if.bridge_addr\\\[6\\\]$*}]
set b7 [register_output {u_reg_if.bridge_addr\\\[7\\\]$*}]
set b8 [register_output {u_reg_if.bridge_addr\\\[8\\\]$*}]
set write_finish_n [nand_from_o21ai bridge [found_net bridge_finish] [found_net read_finish_n] u_reg_if.write_finish_n]
set low_clear [gate bridge sg13g2_nor2_1 options [list A $b6 B $b5] Y u_reg_if.upper_bits_6_5_clear]
set range_low [gate bridge sg13g2_nor2_1 options [list A $b7 B $low_clear] Y u_reg_if.upper_bits_7_5]
set range_n [gate grid21 sg13g2_nand2_1 options [list A $b8 B $range_low] Y u_reg_if.upper_range_n]
set upper_write [gate bridge sg13g2_nor2_1 options [list A $range_n B $write_finish_n] Y u_reg_if.upper_write]

set wdata0 [register_output {u_reg_if.wdata_pin\\\[0\\\]$*}]
set wdata1 [register_output {u_reg_if.wdata_pin\\\[1\\\]$*}]
set upper_kept [gate bridge sg13g2_or2_1 options [list A $upper_q B $upper_write] X u_reg_if.upper_boxes_kept]
set upper_d [gate reg_if sg13g2_mux2_1 options [list A0 $upper_kept A1 $wdata0 S $options_write] X u_reg_if.upper_boxes_next]
set keep_d [gate bridge sg13g2_mux2_1 options [list A0 $keep_q A1 $wdata1 S $options_write] X u_reg_if.keep_off_raster_next]
rewire $upper D $upper_d
rewire $keep D $keep_d

# reads of 0x805 (bits 0 and 1) and 0x804 (revision 2: bit 9 set, bit 8 clear)
# the read_strobe_not_finish terms exclude the cycle in which a descriptor access finishes,
# as the RTL gives the bridge's data priority there
set options_read [gate reg_if sg13g2_nor2_1 options [list A [found_net read_strobe_not_finish_n] B $options_hit_n] Y u_reg_if.options_read]
set identification_read_n [nand_from_o21ai reg_if [found_net read_strobe_not_finish] [found_net identification_hit] u_reg_if.identification_read_n]

proc next_state_n { bit cluster } {
  set register [find_inst $::found(rdata_$bit)]
  if { $::found(rdata_${bit}_next_n) != "" } {
    return [list $register [find_net $::found(rdata_${bit}_next_n)]]
  }
  set next [[pin_of $register D] getNet]
  return [list $register [gate $cluster sg13g2_inv_1 options [list A $next] Y u_reg_if.reg_rdata_${bit}_old_n]]
}

lassign [next_state_n 0 reg_if] rdata0 old0_n
set bit0_n [gate reg_if sg13g2_nand2_1 options [list A $options_read B $upper_q] Y u_reg_if.upper_boxes_read_n]
rewire $rdata0 D [gate reg_if sg13g2_nand2_1 options [list A $old0_n B $bit0_n] Y u_reg_if.reg_rdata_0_next]

lassign [next_state_n 1 reg_if] rdata1 old1_n
set bit1_n [gate reg_if sg13g2_nand2_1 options [list A $options_read B $keep_q] Y u_reg_if.keep_off_raster_read_n]
rewire $rdata1 D [nand_from_a21oi reg_if $old1_n $bit1_n u_reg_if.reg_rdata_1_next]

set rdata8 [find_inst $::found(rdata_8)]
set old8 [[pin_of $rdata8 D] getNet]
rewire $rdata8 D [gate reg_if sg13g2_and2_1 options [list A $old8 B $identification_read_n] X u_reg_if.reg_rdata_8_next]

lassign [next_state_n 9 reg_if] rdata9 old9_n
rewire $rdata9 D [gate bridge sg13g2_nand2_1 options [list A $old9_n B $identification_read_n] Y u_reg_if.reg_rdata_9_next]

# clk_core side: both bits inverted at the bridge and driven out by BUF_4s
set upper_n [gate bridge sg13g2_inv_1 options [list A [output_net $upper_stage2 Q]] Y u_options_sync.upper_boxes_n]
set upper_out [gate reg_if sg13g2_buf_4 options [list A $upper_n] X u_options_sync.upper_boxes_n_out]
set keep_n [gate bridge sg13g2_inv_1 options [list A [output_net $keep_stage2 Q]] Y u_options_sync.keep_off_raster_n]
set keep_out [gate bridge sg13g2_buf_4 options [list A $keep_n] X u_options_sync.keep_off_raster_n_out]

# flattener: box 12 to 15 (the last lane) enable = bit 32 & (upper_boxes | !lane[3])
set last_lane [register_output {u_flattener.u_sequencer.lane\\\[3\\\]$*}]
set bit32 [register_output {u_flattener.u_desc_port.u_descriptors.q\\\[32\\\]$*}]
set lane_cluster [nearest_cluster [[driver_of $last_lane] getInst]]
set allowed [gate $lane_cluster sg13g2_nand2_1 options [list A $last_lane B $upper_out] Y u_flattener.u_sequencer.upper_allowed]
foreach key {enable_copy_0 enable_copy_1} {
  lassign $::found($key) name pin polarity
  set load [find_inst $name]
  set cluster [nearest_cluster $load]
  if { $polarity } {
    set copy [gate $cluster sg13g2_and2_1 options [list A [[pin_of $load $pin] getNet] B $allowed] X \
      u_flattener.u_sequencer.enable_bit_$key]
  } else {
    set copy [gate $cluster sg13g2_nand2_1 options [list A $bit32 B $allowed] Y u_flattener.u_sequencer.enable_bit_n_$key]
  }
  rewire $load $pin $copy
}

# lanes: change 1's term is dropped while keep_off_raster is set; lane 3's BUF_4 repeats the
# inverted bit down the lane column
set lane3_out [gate lane3 sg13g2_buf_4 options [list A $keep_out] X u_options_sync.keep_off_raster_n_lanes]
for { set lane 0 } { $lane < 4 } { incr lane } {
  lassign $::found(lane_$lane) kind net pins
  set term [find_net $net]
  set cluster lane$lane
  set source [expr { $lane == 3 ? $keep_out : $lane3_out }]
  if { $kind == "off_raster" } {
    # off_raster & !keep_off_raster
    set new [gate $cluster sg13g2_and2_1 options [list A $term B $source] X g_lane\\\[$lane\\\].u_lane.u_sorter.off_raster_kept]
  } else {
    # the in-raster half of head_valid's O21AI, ORed with keep_off_raster
    set keep_lane [gate $cluster sg13g2_inv_1 options [list A $source] Y g_lane\\\[$lane\\\].u_lane.u_sorter.keep_off_raster]
    set new [gate $cluster sg13g2_or2_1 options [list A $term B $keep_lane] X g_lane\\\[$lane\\\].u_lane.u_sorter.in_raster_kept]
  }
  foreach load $pins {
    lassign $load name pin
    rewire [find_inst $name] $pin $new
  }
}

utl::info ECO 46 "options: [llength [dict keys $::used_cells]] spare cells in use"

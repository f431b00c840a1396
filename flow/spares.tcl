# cluster contents
set ::spare_gates {
  sg13g2_nand2_1 3
  sg13g2_nor2_1 3
  sg13g2_and2_1 2
  sg13g2_or2_1 1
  sg13g2_xor2_1 1
  sg13g2_inv_1 2
  sg13g2_mux2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_buf_4 1
}
set ::spare_flop sg13g2_sdfrbpq_1
set ::tie_fanout 8

# clock port behind a clock pin, through clock gates and buffers
proc clock_root { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

proc is_scan_flop { inst } {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# clock port of every scan flop, and the reset net most flops of a domain share
proc scan_domains { } {
  set block [ord::get_db_block]
  set ::flop_clock {}
  set resets {}
  foreach inst [$block getInsts] {
    if { ![is_scan_flop $inst] } {
      continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    dict set ::flop_clock $inst $clock
    set reset [[$inst findITerm RESET_B] getNet]
    if { $clock != "" && $reset != "NULL" } {
      dict incr resets [list $clock [$reset getName]]
    }
  }
  set ::domain_reset {}
  set best {}
  dict for { key count } $resets {
    lassign $key clock reset
    if { ![dict exists $best $clock] || [dict get $best $clock] < $count } {
      dict set best $clock $count
      dict set ::domain_reset $clock $reset
    }
  }
}

proc centroid { pattern } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [plain_name $inst]] } {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 930 "no cells match $pattern"
  }
  return [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]]
}

# clock of the scan flops around a point, by majority within a radius
proc local_clock { x y radius } {
  set votes {}
  dict for { inst clock } $::flop_clock {
    lassign [$inst getLocation] fx fy
    if { $clock != "" && abs($fx - $x) < $radius && abs($fy - $y) < $radius } {
      dict incr votes $clock
    }
  }
  set best ""
  set most 0
  dict for { clock count } $votes {
    if { $count > $most } {
      set best $clock
      set most $count
    }
  }
  return $best
}

proc nearest_clock { x y } {
  set best ""
  set closest -1
  dict for { inst clock } $::flop_clock {
    lassign [$inst getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $clock != "" && ($closest < 0 || $distance < $closest) } {
      set best $clock
      set closest $distance
    }
  }
  return $best
}

# legal sites next to a point, row by row from the nearest
proc reserve_sites { x y widths } {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] <= $x && $x < [$box xMax] } {
      lappend rows [list [expr { abs([$box yMin] - $y) }] $row]
    }
  }
  set site [site_width]
  set places {}
  set index 0
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set cursor [expr { [$box xMin] + [snap_down [expr { $x - [$box xMin] }] $site] }]
    while { $index < [llength $widths] } {
      set width [lindex $widths $index]
      set cursor [free_site $row $cursor $width]
      if { $cursor < 0 || $cursor + $width > [$box xMax] || $cursor > $x + [dbu 60] } {
        break
      }
      lappend places [list $cursor [$box yMin] [$row getOrient]]
      dict lappend ::taken $row [list $cursor [expr { $cursor + $width }]]
      set cursor [expr { $cursor + $width }]
      incr index
    }
    if { $index == [llength $widths] } {
      return $places
    }
  }
  utl::error FLW 931 "no room for spare cells at [microns $x] [microns $y]"
}

proc free_site { row cursor width } {
  if { ![dict exists $::taken $row] } {
    return $cursor
  }
  set moved 1
  while { $moved } {
    set moved 0
    foreach span [dict get $::taken $row] {
      lassign $span from to
      if { $cursor < $to && $cursor + $width > $from } {
        set cursor $to
        set moved 1
      }
    }
  }
  return $cursor
}

proc add_cluster { name x y clock flops } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set masters {}
  dict for { master count } $::spare_gates {
    for { set i 0 } { $i < $count } { incr i } {
      lappend masters $master
    }
  }
  for { set i 0 } { $i < $flops } { incr i } {
    lappend masters $::spare_flop
  }

  # inputs tied low, at most tie_fanout pins for each tie cell
  set tied 0
  foreach master $masters {
    foreach mterm [[$db findMaster $master] getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"
           && [lsearch {CLK RESET_B SCD SCE} [$mterm getName]] < 0 } {
        incr tied
      }
    }
  }
  set ties [expr { int(ceil(double($tied) / $::tie_fanout)) }]
  for { set i 0 } { $i < $ties } { incr i } {
    lappend masters sg13g2_tielo
  }
  lappend masters sg13g2_tiehi

  set widths {}
  foreach master $masters {
    lappend widths [[$db findMaster $master] getWidth]
  }
  set places [reserve_sites $x $y $widths]

  set tie_nets {}
  set load 0
  set counter {}
  set cells {}
  foreach master $masters place $places {
    set kind [regsub {^sg13g2_} $master {}]
    dict incr counter $kind
    set inst [odb::dbInst_create $block [$db findMaster $master] \
      spare_${name}_${kind}_[expr { [dict get $counter $kind] - 1 }]]
    lassign $place px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    lappend cells $inst
    if { $master == "sg13g2_tielo" } {
      set net [odb::dbNet_create $block spare_${name}_tie_[llength $tie_nets]]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
    }
  }

  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_tie* $master] } {
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [lsearch {SIGNAL CLOCK} [$mterm getSigType]] < 0 || [$mterm getIoType] != "INPUT" } {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect [$block findNet $clock] }
        RESET_B { $iterm connect [$block findNet [dict get $::domain_reset $clock]] }
        SCE { $iterm connect [$block findNet scan_en] }
        SCD { }
        default {
          $iterm connect [lindex $tie_nets [expr { $load / $::tie_fanout }]]
          incr load
        }
      }
    }
    # a dont_touch flop would stop the clock tree builder, so only gates and ties get it
    if { $master != $::spare_flop } {
      $inst setDoNotTouch 1
    } else {
      dict set ::flop_clock $inst $clock
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend ::spare_clusters [list $name [format %.1f [microns $x]] [format %.1f [microns $y]] \
    $clock $flops [llength $cells]]
}

set block [ord::get_db_block]
set ::taken {}
set ::spare_clusters {}
scan_domains
foreach clock {clk_core clk_pix clk_ctl} {
  if { ![dict exists $::domain_reset $clock] } {
    utl::error FLW 932 "no reset found for $clock"
  }
}

# named clusters
for { set lane 0 } { $lane < [lane_count] } { incr lane } {
  lassign [centroid "^g_lane\\\[$lane\\\]\\.u_lane\\.u_sorter\\."] x y
  add_cluster lane${lane} $x $y clk_core 2
}
lassign [centroid {^u_reg_if\.}] x y
add_cluster reg_if $x $y clk_ctl 6
lassign [centroid {^u_reg_bridge_core\.}] x y
add_cluster bridge $x $y clk_core 4

# grid clusters away from macros and from the named clusters
lassign [core_box] x0 y0 x1 y1
set pitch [dbu $::env(SPARE_PITCH)]
set index 0
for { set y [expr { $y0 + $pitch / 2 }] } { $y < $y1 } { incr y $pitch } {
  for { set x [expr { $x0 + $pitch / 2 }] } { $x < $x1 } { incr x $pitch } {
    set inside 0
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] != "BLOCK" } {
        continue
      }
      set box [$inst getBBox]
      set margin [dbu [expr { $::env(MACRO_KEEPOUT) + 20 }]]
      if { $x > [$box xMin] - $margin && $x < [$box xMax] + $margin
           && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin } {
        set inside 1
      }
    }
    foreach cluster $::spare_clusters {
      lassign $cluster name cx cy
      if { abs([dbu $cx] - $x) < $pitch / 2 && abs([dbu $cy] - $y) < $pitch / 2 } {
        set inside 1
      }
    }
    if { $inside } {
      continue
    }
    set clock [local_clock $x $y [dbu 200]]
    if { $clock == "" } {
      set clock [nearest_clock $x $y]
    }
    add_cluster grid$index $x $y $clock 2
    incr index
  }
}

global_connect

foreach cluster $::spare_clusters {
  lassign $cluster name x y clock flops cells
  utl::info FLW 933 "spare cluster $name at $x $y: $cells cells, $flops flops on $clock"
}

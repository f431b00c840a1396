foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { text } {
  incr ::failures
  puts "FAIL $text"
}

proc pass { text } {
  puts "pass $text"
}

proc name_of { object } {
  return [string map {\\ {}} [$object getName]]
}

proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set ratio [expr { double([$die dx]) / [$die dy] }]
if { abs($ratio - 1.5) > 0.015 } {
  fail "outline: die is [um [$die dx]] x [um [$die dy]] um, aspect [format %.3f $ratio], not 3:2"
} else {
  pass "outline: die [um [$die dx]] x [um [$die dy]] um"
}

# macros
set desc_master RM_IHPSG13_1P_256x48_c2_bm_bist
set chord_master RM_IHPSG13_1P_256x64_c2_bm_bist
set span_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master getType] == "BLOCK" } {
    dict lappend macros [$master getName] $inst
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match sg13g2_fill* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}

proc lane_of { inst } {
  if { [regexp {g_lane\[([0-9]+)\]} [name_of $inst] -> lane] } {
    return $lane
  }
  return -1
}

# edge of a macro that its signal pins lie along
proc pin_side { inst } {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr { $sum + ([$pin yMin] + [$pin yMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    return none
  }
  return [expr { $sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "south" : "north" }]
}

proc by_lane { insts } {
  set table {}
  foreach inst [lsort -command { apply { { a b } {
    string compare [name_of $a] [name_of $b] } } } $insts] {
    dict lappend table [lane_of $inst] $inst
  }
  return $table
}

set descs [expr { [dict exists $macros $desc_master] ? [dict get $macros $desc_master] : {} }]
set chords [expr { [dict exists $macros $chord_master] ? [dict get $macros $chord_master] : {} }]
set spans [expr { [dict exists $macros $span_master] ? [dict get $macros $span_master] : {} }]
set lanes [llength $spans]
if { [llength $descs] != 1 || $lanes < 3 || $lanes > 5 || [llength $chords] != 2 * $lanes } {
  fail "macros: [llength $descs] descriptor, [llength $chords] chord banks, $lanes span buffers"
} else {
  pass "macros: 1 descriptor, [llength $chords] chord banks, $lanes span buffers"
}
if { [info exists ::env(LANES)] && $lanes != $::env(LANES) } {
  fail "macros: $lanes span buffers, LANES is $::env(LANES)"
}

foreach inst [concat $descs $chords $spans] {
  set status [$inst getPlacementStatus]
  if { $status != "FIRM" && $status != "LOCKED" && $status != "COVER" } {
    fail "macros: [name_of $inst] is $status, not fixed"
  }
  if { [lsearch {R0 MX} [$inst getOrient]] < 0 } {
    fail "macros: [name_of $inst] turned [$inst getOrient], only R0 or MX allowed"
  }
}

# bank 0 upright above each lane channel, bank 1 mirrored below it, lanes from the south
set chord_lanes [by_lane $chords]
set span_lanes [by_lane $spans]
set previous_top [$core yMin]
for { set lane 0 } { $lane < $lanes } { incr lane } {
  if { ![dict exists $chord_lanes $lane] || [llength [dict get $chord_lanes $lane]] != 2 } {
    fail "lane $lane: chord banks not found by name"
    continue
  }
  lassign [dict get $chord_lanes $lane] bank_a bank_b
  set box_a [$bank_a getBBox]
  set box_b [$bank_b getBBox]
  if { [$bank_a getOrient] != "R0" || [$bank_b getOrient] != "MX" } {
    fail "lane $lane: banks are [$bank_a getOrient] and [$bank_b getOrient], expected R0 above MX"
  }
  if { [pin_side $bank_a] != "south" || [pin_side $bank_b] != "north" } {
    fail "lane $lane: bank pins face [pin_side $bank_a] and [pin_side $bank_b], not the lane channel"
  }
  set west [expr { [$core xMin] + $::env(WEST_CHANNEL) * $dbu }]
  if { abs([$box_a xMin] - $west) > $dbu || abs([$box_b xMin] - $west) > $dbu } {
    fail "lane $lane: banks not $::env(WEST_CHANNEL) um inside the west edge of the core"
  }
  set channel [expr { [$box_a yMin] - [$box_b yMax] }]
  if { abs($channel - $::env(LANE_CHANNEL) * $dbu) > 4 * $dbu } {
    fail "lane $lane: channel of [um $channel] um between the banks, LANE_CHANNEL is $::env(LANE_CHANNEL)"
  }
  set back [expr { [$box_b yMin] - $previous_top }]
  if { $lane > 0 && ($back < $::env(BACK_KEEPOUT) * $dbu || $back > 10 * $dbu) } {
    fail "lane $lane: [um $back] um between the backs of neighbouring banks"
  }
  set previous_top [$box_a yMax]

  set span [lindex [dict get $span_lanes $lane] 0]
  set box_s [$span getBBox]
  if { [$span getOrient] != "R0" } {
    fail "lane $lane: span buffer turned [$span getOrient]"
  }
  if { [pin_side $span] != "south" } {
    fail "lane $lane: span buffer pins face [pin_side $span], expected south"
  }
  if { [$box_s xMin] < [$box_a xMax] + $::env(BUS_CHANNEL) * $dbu } {
    fail "lane $lane: span buffer starts [um [expr { [$box_s xMin] - [$box_a xMax] }]] um east of the\
      banks, less than the bus channel"
  }
  if { [$box_s yMax] < [$box_a yMin] || [$box_s yMin] > [$box_a yMax] } {
    fail "lane $lane: span buffer not in the upper row of its band"
  }
}
set desc [lindex $descs 0]
set east [expr { [info exists ::env(DESC_COLUMN)] && $::env(DESC_COLUMN) == "east" }]
if { $desc != "" } {
  set box_d [$desc getBBox]
  if { [$desc getOrient] != "R0" || [$core yMax] - [$box_d yMax] > 4 * $dbu } {
    fail "descriptor: [$desc getOrient] with its top [um [expr { [$core yMax] - [$box_d yMax] }]] um\
      below the core, expected R0 at the north edge"
  }
  if { [pin_side $desc] != "south" } {
    fail "descriptor: pins face [pin_side $desc], expected south"
  }
}

# the derivative's descriptor heads the east column, DESC_GAP east of the span buffers
if { $east && $desc != "" && [llength $spans] } {
  set span_east [tcl::mathfunc::max {*}[lmap span $spans { [$span getBBox] xMax }]]
  set gap [expr { [$box_d xMin] - $span_east }]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  if { ![info exists ::env(DESC_GAP)] } {
    fail "descriptor: DESC_COLUMN is east but DESC_GAP is not set"
  } elseif { abs($gap - $::env(DESC_GAP) * $dbu) > $site } {
    fail "descriptor: west edge [um $gap] um east of the span buffers, DESC_GAP is $::env(DESC_GAP)"
  }
  if { [$box_d xMax] > [$core xMax] } {
    fail "descriptor: east edge [um [expr { [$box_d xMax] - [$core xMax] }]] um beyond the core"
  }
}
if { $east } {
  pass "macros: orientation and position checked for $lanes lanes, descriptor in the east column"
} else {
  pass "macros: orientation and position checked for $lanes lanes"
}

# keep-outs round macros and between them
# a global placement is not legal yet, so only rows and cells of a detailed one are held to it
set keepout [expr { round($::env(MACRO_KEEPOUT) * $dbu) }]
set all_macros [concat $descs $chords $spans]
set intruders 0
set legal [expr { $::env(PLACEMENT) == "detailed" }]
if { !$legal } {
  puts "skip keep-out: cells of a global placement may overlap keep-outs until legalization"
}
foreach inst [$block getInsts] {
  if { !$legal || [[$inst getMaster] getType] == "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $all_macros {
    set halo [$macro getBBox]
    if { [$box xMax] > [$halo xMin] - $keepout + 1 && [$box xMin] < [$halo xMax] + $keepout - 1
         && [$box yMax] > [$halo yMin] - $keepout + 1 && [$box yMin] < [$halo yMax] + $keepout - 1 } {
      if { $intruders < 5 } {
        fail "keep-out: [name_of $inst] within $::env(MACRO_KEEPOUT) um of [name_of $macro]"
      }
      incr intruders
    }
  }
}
foreach first $all_macros {
  foreach second $all_macros {
    if { $first == $second } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr { max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) }]
    set gap_y [expr { max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) }]
    if { max($gap_x, $gap_y) < round($::env(BACK_KEEPOUT) * $dbu) } {
      fail "keep-out: [name_of $first] and [name_of $second] closer than $::env(BACK_KEEPOUT) um"
    }
  }
}
if { $intruders == 0 && $legal } {
  pass "keep-out: no cell within $::env(MACRO_KEEPOUT) um of a macro"
} elseif { $intruders } {
  fail "keep-out: $intruders cells in all"
}

# utilization of macros and cells over the core
set utilization [expr { 100.0 * ($macro_area + $cell_area) / (double([$core dx]) * [$core dy]) }]
if { $utilization < $::env(UTIL_MIN) || $utilization > $::env(UTIL_MAX) } {
  fail "utilization: [format %.1f $utilization]%, target $::env(UTIL_MIN) to $::env(UTIL_MAX)%"
} else {
  pass "utilization: [format %.1f $utilization]%"
}

# pin sides
set sides {
  east  {^(vid_|key_|clk_pix$|rst_pix_n$)}
  north {^(reg_|clk_ctl$|rst_ctl_n$)}
  south {^(clk_core$|rst_core_n$|scan_)}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set want ""
  dict for { side pattern } $sides {
    if { [regexp $pattern $name] } {
      set want $side
    }
  }
  set pins [$bterm getBPins]
  if { $want == "" || [llength $pins] == 0 } {
    fail "pins: $name has no side or is not placed"
    incr misplaced
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set found [expr { [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" :
                    [$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : "inside" }]
  if { $found != $want } {
    fail "pins: $name on the $found edge, expected $want"
    incr misplaced
  }
}
if { $misplaced == 0 } {
  pass "pins: every signal pin on its edge"
}

# routing layers, from the settings and the pins
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if { $::env(MAX_ROUTING_LAYER) != "Metal5" } {
  fail "routing: MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), signals stop at Metal5"
}
if { [lsearch $order $::env(MIN_ROUTING_LAYER)] < 0
     || [lsearch $order $::env(MIN_ROUTING_LAYER)] > [lsearch $order Metal5] } {
  fail "routing: MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
}
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$bterm getSigType] == "SIGNAL" && [lsearch $order [[$box getTechLayer] getName]] > [lsearch $order Metal5] } {
        incr high
      }
    }
  }
}
if { $high } {
  fail "routing: $high signal pin shapes above Metal5"
} else {
  pass "routing: signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# scan chains
proc is_scan_flop { inst } {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc is_buffer { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name] }]
}

proc clock_root { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_*gcp* $master] } {
        set next [[$inst findITerm CLK] getNet]
      } elseif { [is_buffer $inst] || [string match sg13g2_inv* $master] } {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc is_inverter { inst } {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

# the scan input pins a net reaches, through buffers and pairs of inverters; a pin behind an
# odd count of inverters is returned as inverted
proc scan_loads { net } {
  set found {}
  set stack [list [list $net 0]]
  while { [llength $stack] } {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SCD" } {
        lappend found [expr { $inverted ? "inverted" : $inst }]
      } elseif { [is_buffer $inst] || [is_inverter $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend stack [list [$output getNet] [expr { $inverted ^ [is_inverter $inst] }]]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [expr { $inverted ? "inverted" : $bterm }]
      }
    }
  }
  return $found
}

set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set seen {}
set chain_report {}
for { set chain 0 } { $chain < [llength $chain_clocks] } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" } {
    fail "chains: chain $chain has no scan ports"
    continue
  }
  set want [lindex $chain_clocks $chain]
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while { 1 } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fail "chains: chain $chain splits or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set next [lindex $loads 0]
    if { $next == "inverted" } {
      fail "chains: chain $chain is inverted after $length flops"
      break
    }
    if { [string match *dbBTerm* $next] } {
      if { [$next getName] != "scan_out\[$chain\]" } {
        fail "chains: chain $chain ends on [$next getName]"
      }
      set ended 1
      break
    }
    if { [dict exists $seen $next] } {
      fail "chains: [name_of $next] is in two chains or a loop"
      break
    }
    dict set seen $next $chain
    incr length
    set clock [clock_root [[$next findITerm CLK] getNet]]
    if { $clock != $want } {
      fail "chains: chain $chain, meant for $want, holds [name_of $next] on '$clock'"
    }
    set last $next
    set net [[$next findITerm Q] getNet]
    if { $net == "NULL" } {
      fail "chains: chain $chain stops at [name_of $next], whose Q is open"
      break
    }
  }
  if { !$ended } {
    continue
  }
  if { $length > $::env(SCAN_MAX_LENGTH) } {
    fail "chains: chain $chain holds $length flops, more than $::env(SCAN_MAX_LENGTH)"
  }
  if { $last != "" && [regexp {(^|\.)stage1(\[[0-9]+\])?(\$|$)} [name_of $last]] } {
    fail "chains: chain $chain ends on the synchronizer stage [name_of $last]"
  }
  lappend chain_report "$chain:$want:$length"
}
set unchained 0
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] && ![dict exists $seen $inst] } {
    if { $unchained < 5 } {
      fail "chains: [name_of $inst] is in no chain"
    }
    incr unchained
  }
}
# scan_en reaches every scan flop through a tree of buffers and inverter pairs of fanout 8 at
# most, built by the repairs that follow global placement
set enable [$block findNet scan_en]
if { $enable == "NULL" } {
  fail "chains: no scan_en net"
} elseif { !$legal } {
  puts "skip scan_en tree: buffered by the repair after global placement"
} else {
  set stack [list [list $enable 0]]
  set reached 0
  set widest 0
  set buffers 0
  while { [llength $stack] } {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    set fanout 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if { [is_buffer $inst] || [is_inverter $inst] } {
        incr buffers
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend stack [list [$output getNet] [expr { $inverted ^ [is_inverter $inst] }]]
          }
        }
      } elseif { [is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SCE" && !$inverted } {
        incr reached
      }
    }
    set widest [expr { max($widest, $fanout) }]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    incr scan_flops [is_scan_flop $inst]
  }
  if { $reached != $scan_flops || $widest > 8 } {
    fail "chains: scan_en reaches $reached of $scan_flops scan flops, widest fanout $widest"
  } else {
    pass "chains: scan_en tree of $buffers buffers and inverters, fanout 8 at most"
  }
}
if { [dict size $seen] == 0 } {
  fail "chains: no scan flop found in any chain"
} elseif { $unchained == 0 } {
  pass "chains: [dict size $seen] flops in [llength $chain_report] chains ($chain_report)"
}

# capture flops by the macros' data-out pins
# The capture flop of a pin is the flop whose D is on the pin's net, or behind the one buffer that
# repair may add. The distance runs from the pin to the flop's D pin, centre to centre, along x
# plus y. The bound is half the lane channel, so a flop that meets it sits on its own bank's side
# of the channel. It is far above the 10 to 15 um at which global placement leaves the flops,
# because 64 flops 16.8 um wide on a pin pitch of 11.24 um fill one and a half rows under a bank,
# and legalization pushes them several rows and flop widths aside.
if { [info exists ::env(CAPTURE_AT_PINS)] && $::env(CAPTURE_AT_PINS) } {
  set capture_bound [format %g [expr { $::env(LANE_CHANNEL) / 2.0 }]]
  proc is_flop { inst } {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
  }

  proc centre { box } {
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }

  proc d_loads { net buffered } {
    set found {}
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set inst [$load getInst]
      if { [is_flop $inst] && [[$load getMTerm] getName] == "D" } {
        lappend found [list $load $buffered]
      } elseif { !$buffered && [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend found {*}[d_loads [$output getNet] 1]
          }
        }
      }
    }
    return $found
  }

  set bound [expr { $capture_bound * $dbu }]
  set pins 0
  set captures 0
  set behind_buffer 0
  set far 0
  set uncaptured 0
  set worst -1
  set worst_text ""
  foreach macro $all_macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" } {
        continue
      }
      set loaded 0
      foreach load [$net getITerms] {
        incr loaded [$load isInputSignal]
      }
      # the span buffers' write ports leave A_DOUT unread
      if { !$loaded } {
        continue
      }
      incr pins
      set pin_text "[name_of $macro]/[[$iterm getMTerm] getName]"
      set flops [d_loads $net 0]
      if { [llength $flops] == 0 } {
        if { $uncaptured < 5 } {
          fail "capture: $pin_text reaches no flop, directly or behind one buffer"
        }
        incr uncaptured
        continue
      }
      lassign [centre [$iterm getBBox]] pin_x pin_y
      foreach entry $flops {
        lassign $entry load buffered
        incr captures
        incr behind_buffer $buffered
        lassign [centre [$load getBBox]] flop_x flop_y
        set distance [expr { abs($flop_x - $pin_x) + abs($flop_y - $pin_y) }]
        set flop_text "[name_of [$load getInst]] from $pin_text"
        if { $distance > $worst } {
          set worst $distance
          set worst_text $flop_text
        }
        if { $distance > $bound } {
          if { $far < 5 } {
            fail "capture: [um $distance] um to $flop_text, bound $capture_bound um"
          }
          incr far
        }
      }
    }
  }
  if { $pins == 0 } {
    fail "capture: no macro output pin with a load"
  } elseif { $far || $uncaptured } {
    fail "capture: $far flops beyond $capture_bound um and $uncaptured pins without a capture flop,\
      worst [um $worst] um to $worst_text"
  } else {
    pass "capture: $captures flops of $pins macro output pins within $capture_bound um\
      ($behind_buffer behind a buffer), worst [um $worst] um to $worst_text"
  }
}

# spare clusters
set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_([a-z0-9_]+?)_([a-z0-9]+_[0-9]+)_[0-9]+$} [name_of $inst] -> cluster kind] } {
    dict incr clusters $cluster
    if { [is_scan_flop $inst] && ([clock_root [[$inst findITerm CLK] getNet]] == ""
                                   || [[$inst findITerm RESET_B] getNet] == "NULL") } {
      fail "spares: [name_of $inst] has no clock or no reset"
    }
  }
}
if { [dict size $clusters] == 0 } {
  fail "spares: no spare cluster found"
} else {
  pass "spares: [dict size $clusters] clusters"
}

# nets kept by name for late changes, each with a driver and a load. The insert enables are
# kept only where the flow settings hold them (KEEP_INSERT_ENABLE, unset or 1 for A0).
set kept [list u_reg_if.status_read 1 u_reg_if.read_strobe 1]
if { ![info exists ::env(KEEP_INSERT_ENABLE)] || $::env(KEEP_INSERT_ENABLE) } {
  lappend kept *.u_sorter.insert_enable $lanes
}
set found {}
foreach net [$block getNets] {
  foreach { pattern count } $kept {
    if { [string match $pattern [name_of $net]] && [llength [$net getITerms]] >= 2 } {
      dict incr found $pattern
    }
  }
}
set missing 0
foreach { pattern count } $kept {
  set seen [expr { [dict exists $found $pattern] ? [dict get $found $pattern] : 0 }]
  if { $seen != $count } {
    fail "nets: $seen nets named $pattern, expected $count"
    incr missing
  }
}
if { $missing == 0 && [llength $kept] > 4 } {
  pass "nets: status_read, read_strobe and $lanes sorter insert enables kept"
} elseif { $missing == 0 } {
  pass "nets: status_read and read_strobe kept, the sorter insert enables not held"
}

# names that an instance and a net share, which netlist readers refuse
set clashes 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    if { $clashes < 5 } {
      fail "names: [name_of $net] names a net and an instance"
    }
    incr clashes
  }
}
if { $clashes == 0 } {
  pass "names: no net shares its name with an instance"
} elseif { $clashes > 5 } {
  fail "names: $clashes nets in all"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open
    }
  }
}
if { $open } {
  fail "supplies: $open supply pins unconnected"
} else {
  pass "supplies: every supply pin connected"
}

puts "check_layout: $failures failed"
exit [expr { min($failures, 100) }]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set longest $::env(SCAN_MAX_LENGTH)

proc first_stage { inst } {
  if { [regexp {(^|\.)stage1(\[[0-9]+\])?(\$|$)} [plain_name $inst]] } {
    return 1
  }
  set clock [dict get $::flop_clock $inst]
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [dict exists $::flop_clock $driver]
         && [dict get $::flop_clock $driver] != $clock } {
      return 1
    }
  }
  return 0
}

# flops of each clock
set members {}
dict for { inst clock } $::flop_clock {
  if { $clock == "" } {
    utl::error FLW 940 "scan flop [plain_name $inst] has no clock port behind it"
  }
  dict lappend members $clock $inst
}

# chains of each clock, in the order of the scan ports
set share {}
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  dict incr share $clock
}
if { [llength $::env(SCAN_CHAIN_CLOCKS)] != $chains } {
  utl::error FLW 945 "SCAN_CHAIN_CLOCKS names [llength $::env(SCAN_CHAIN_CLOCKS)] chains, the design has $chains"
}
dict for { clock flops } $members {
  set count [expr { [dict exists $share $clock] ? [dict get $share $clock] : 0 }]
  set needed [expr { int(ceil(double([llength $flops]) / $longest)) }]
  if { $count < $needed } {
    utl::error FLW 941 "$clock has [llength $flops] scan flops and needs $needed chains of\
      $longest, SCAN_CHAIN_CLOCKS gives it $count"
  }
}

# snake through rows of 60 um, cut into equal pieces
proc snake_order { flops } {
  set stripe [dbu 60]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { $y / $stripe }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] scan_[string map {. _ [ _ ] _ $ _} [plain_name $inst]]]
    $iterm connect $net
  }
  return $net
}

set report {}
foreach clock [dict keys $share] {
  set ordered [snake_order [dict get $members $clock]]
  set count [dict get $share $clock]
  set size [expr { int(ceil(double([llength $ordered]) / $count)) }]
  set ports [lsearch -all $::env(SCAN_CHAIN_CLOCKS) $clock]
  for { set piece 0 } { $piece < $count } { incr piece } {
    set chain [lindex $ports $piece]
    set flops [lrange $ordered [expr { $piece * $size }] [expr { ($piece + 1) * $size - 1 }]]

    # a synchronizer's first stage may be unresolved, so it never drives scan_out
    set last [expr { [llength $flops] - 1 }]
    for { set i $last } { $i >= 0 && [first_stage [lindex $flops $i]] } { incr i -1 } { }
    if { $i < 0 } {
      utl::error FLW 942 "chain $chain holds only first stages"
    }
    if { $i != $last } {
      set keep [lindex $flops $i]
      set flops [linsert [lreplace $flops $i $i] end $keep]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 943 "no scan ports for chain $chain"
    }
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $flops {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $net
      set net [output_net $inst]
    }

    # the tie cell that the rtl puts on scan_out goes
    set tied [$scan_out getNet]
    if { $tied != "NULL" } {
      $scan_out disconnect
      set pins [$tied getITerms]
      if { [llength $pins] == 1 && [llength [$tied getBTerms]] == 0 } {
        set inst [[lindex $pins 0] getInst]
        if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $tied
        }
      }
    }
    $scan_out connect $net

    lappend report [list $chain $clock [llength $flops] [plain_name [lindex $flops end]]]
  }
}

foreach entry [lsort -integer -index 0 $report] {
  lassign $entry index clock length last
  utl::info FLW 944 "chain $index on $clock: $length flops, last $last"
}

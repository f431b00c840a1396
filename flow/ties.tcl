set ::tie_masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set ::tie_fanout 8

# tie loads of one polarity, with the cells that drive them now
# spare clusters keep their own ties, and a tie on a port stays
proc tie_loads { master } {
  set block [ord::get_db_block]
  set loads {}
  set drivers {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master || [string match spare_* [plain_name $inst]] } {
      continue
    }
    set net [[$inst findITerm [dict get $::tie_masters $master]] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst } {
        lappend pins $iterm
      }
    }
    if { [llength $pins] == 0 } {
      continue
    }
    lappend loads {*}$pins
    lappend drivers [list $inst $net]
  }
  return [list $loads $drivers]
}

proc pin_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# groups of at most tie_fanout loads: by name before placement, so that bits of one register
# share a cell, and after it along a snake of 20 um stripes, where a group also ends at a load
# more than 60 um from its first, so that no tie net runs far
proc group_loads { loads by_place } {
  set keyed {}
  if { $by_place } {
    set stripe [dbu 20]
    foreach iterm $loads {
      lassign [pin_place $iterm] x y
      set band [expr { $y / $stripe }]
      lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $iterm]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  } else {
    foreach iterm $loads {
      lappend keyed [list "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" $iterm]
    }
    set keyed [lsort -dictionary -index 0 $keyed]
  }

  set reach [dbu 60]
  set groups {}
  set group {}
  foreach entry $keyed {
    set iterm [lindex $entry end]
    if { [llength $group] } {
      lassign [pin_place [lindex $group 0]] x0 y0
      lassign [pin_place $iterm] x y
      if { [llength $group] == $::tie_fanout || ($by_place && abs($x - $x0) + abs($y - $y0) > $reach) } {
        lappend groups $group
        set group {}
      }
    }
    lappend group $iterm
  }
  if { [llength $group] } {
    lappend groups $group
  }
  return $groups
}

# a group on macro pins gets its cell just outside the keep-out on the side the pins face,
# since the legalizer would otherwise move it across the macro
proc tie_place { group x y } {
  foreach iterm $group {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    set gap [expr { [dbu $::env(MACRO_KEEPOUT)] + [row_height] }]
    set x [expr { max([$box xMin], min($x, [$box xMax] - [dbu 10])) }]
    if { $y < ([$box yMin] + [$box yMax]) / 2 } {
      return [list $x [expr { [$box yMin] - $gap }]]
    }
    return [list $x [expr { [$box yMax] + $gap }]]
  }
  return [list $x $y]
}

# one tie cell for each group, put at the middle of its loads once they are placed
proc share_ties { by_place } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach { master port } $::tie_masters {
    lassign [tie_loads $master] loads drivers
    if { [llength $loads] == 0 } {
      continue
    }
    foreach pair $drivers {
      lassign $pair inst net
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }

    set kind [regsub {^sg13g2_} $master {}]
    set count 0
    foreach group [group_loads $loads $by_place] {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${kind}_shared_$count]
      set net [odb::dbNet_create $block ${kind}_shared_net_$count]
      [$inst findITerm $port] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lassign [pin_place $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      if { $by_place } {
        lassign [tie_place $group [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      # repair would merge the ties again, or buffer a shared one
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
      incr count
    }
    utl::info FLW 950 "[llength $loads] loads of $master on $count cells, before on [llength $drivers]"
  }
}

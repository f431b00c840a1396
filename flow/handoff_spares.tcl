read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_tie { inst } {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc is_scan_flop { inst } {
  return [expr { [$inst findITerm SCD] != "NULL" }]
}

# buffers and delay cells pass a signal on, and clock gates pass their clock
proc pass_pin { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
    return A
  }
  if { [string match sg13g2_*gcp* $master] } {
    return CLK
  }
  return ""
}

proc tie_net { net } {
  set driver [driver_of $net]
  return [expr { $driver != "NULL" && [is_tie [$driver getInst]] }]
}

# clock port behind a clock pin
proc clock_root { net } {
  for { set depth 0 } { $net != "NULL" && $depth < 200 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set pin [pass_pin [$driver getInst]]
    if { $pin == "" } {
      return ""
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  return ""
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# input pins and output ports on a net, seen through buffers and delay cells
proc far_loads { net } {
  set loads {}
  set ports {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [pass_pin $inst] == "A" } {
        lappend queue [output_net $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

proc scan_input { iterm } {
  return [expr { [[$iterm getMTerm] getName] == "SCD" && [is_scan_flop [$iterm getInst]] }]
}

# a net that leads only to the next scan input or to a scan output
proc scan_path { net } {
  lassign [far_loads $net] loads ports
  if { [llength $loads] + [llength $ports] == 0 } {
    return 0
  }
  foreach iterm $loads {
    if { ![scan_input $iterm] } {
      return 0
    }
  }
  foreach port $ports {
    if { ![string match scan_out* $port] } {
      return 0
    }
  }
  return 1
}

# scan chains from scan_in[k], flop by flop along SCD and Q
set place {}
set chains 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    set chains [expr { max($chains, $chain + 1) }]
  }
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while { 1 } {
    lassign [far_loads $net] loads ports
    set next {}
    foreach iterm $loads {
      if { [scan_input $iterm] } {
        lappend next [$iterm getInst]
      }
    }
    if { [llength $next] == 0 && "scan_out\[$chain\]" in $ports } {
      break
    }
    if { [llength $next] != 1 } {
      utl::error FLW 980 "scan chain $chain branches or stops after position $position ([llength $next] scan inputs)"
    }
    set flop [lindex $next 0]
    if { [dict exists $place $flop] } {
      utl::error FLW 981 "[$flop getName] is on a scan chain twice"
    }
    dict set place $flop [list $chain $position]
    set net [[$flop findITerm Q] getNet]
    incr position
  }
  utl::info FLW 982 "scan chain $chain: $position flops"
}

# spare cells, and whether an edit reached them
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    lappend spares $inst
  }
}
if { [llength $spares] == 0 } {
  utl::error FLW 983 "no spare cells in the database"
}

# A flop's clock, reset, scan enable and scan input belong to the spare as placed. A gate
# or flop is used once a data input leaves the tie nets, or its output reaches a load that
# is not on the scan path.
set used {}
foreach inst $spares {
  if { [is_tie $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD} && ![tie_net $net] } {
      dict set used $inst 1
    }
    if { ![$iterm isOutputSignal] } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { ![string match scan_out* [$bterm getName]] } {
        dict set used $inst 1
      }
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] || [scan_input $load] } {
        continue
      }
      set other [$load getInst]
      if { !([pass_pin $other] == "A" && [scan_path [output_net $other]]) } {
        dict set used $inst 1
      }
    }
  }
}

# the edit's own list of cells and changes
set listed {}
if { [info exists ::env(USED_CELLS)] && [file exists $::env(USED_CELLS)] } {
  set stream [open $::env(USED_CELLS)]
  set number 0
  while { [gets $stream line] >= 0 } {
    incr number
    if { [string trim $line] == "" } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+(\w+)\s*$} $line -> name change] } {
      utl::error FLW 984 "$::env(USED_CELLS) line $number: $line"
    }
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![string match spare_* $name] } {
      utl::error FLW 985 "$::env(USED_CELLS) line $number: $name is no spare cell of the database"
    }
    dict set listed $inst $change
  }
  close $stream
} else {
  utl::warn FLW 986 "no list of the edit's cells, so used spares are marked used"
}

# a tie cell is used where it holds an input of a used spare or of any other cell
set changes {}
foreach inst $spares {
  if { ![is_tie $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if { [$load isInputSignal] && (![string match spare_* [$other getName]] || [dict exists $used $other]) } {
        dict set used $inst 1
        if { [dict exists $listed $other] } {
          dict lappend changes $inst [dict get $listed $other]
        }
      }
    }
  }
}

set rows {}
set totals {}
set wrong {}
set unlisted {}
foreach inst $spares {
  if { ![dict exists $used $inst] } {
    set change unused
    if { [dict exists $listed $inst] } {
      lappend wrong [$inst getName]
    }
  } elseif { [dict exists $listed $inst] } {
    set change [dict get $listed $inst]
  } elseif { [dict exists $changes $inst]
             && [llength [lsort -unique [dict get $changes $inst]]] == 1 } {
    set change [lindex [dict get $changes $inst] 0]
  } else {
    set change used
    lappend unlisted [$inst getName]
  }
  dict incr totals $change

  set clock ""
  set chain ""
  set position ""
  if { [is_scan_flop $inst] } {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if { $clock == "" } {
      utl::error FLW 987 "no clock port behind [$inst getName]"
    }
    if { ![dict exists $place $inst] } {
      utl::error FLW 988 "[$inst getName] is on no scan chain"
    }
    lassign [dict get $place $inst] chain position
  }
  lassign [$inst getLocation] x y
  lappend rows [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr { double($x) / $units }]] [format %.3f [expr { double($y) / $units }]] \
    $clock $chain $position $change]
}
if { [llength $unlisted] && [dict size $listed] } {
  utl::warn FLW 991 "used, but missing from the edit's list: [join $unlisted {, }]"
}
if { [llength $wrong] } {
  utl::error FLW 989 "listed as used, but tied off in the database: [join $wrong {, }]"
}

set stream [open $::env(SPARE_MAP) w]
puts $stream "cell,master,x_um,y_um,clock,scan_chain,scan_position,change"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $stream [join $row ,]
}
close $stream
utl::info FLW 990 "[llength $rows] spare cells: [lsort -stride 2 $totals]"

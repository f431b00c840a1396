# usage: openroad -exit -no_init check_change1_gates.tcl, with in the environment
#   STEP=dump     DEF_FILE (or ODB_FILE) and DUMP_FILE
#   STEP=compare  A0_DUMP and A1_DUMP; exit 1 on a change that the first ECO step may not make
#   STEP=case     DEF_FILE (or ODB_FILE), CASE and OUT_DEF: a test layout built from A0
# A net is known by its driver, so that an ECO may rename nets freely. A pin has moved when the
# driver of its net differs; an output's net may only gain loads.

set spare_gate_limit 30

proc name_of { text } {
  return [string map {\\ {}} $text]
}

proc is_spare { inst } {
  return [string match spare_* [name_of $inst]]
}

proc kind_of { master } {
  if { [regexp {^sg13g2_tie} $master] } {
    return tie
  }
  if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
    return buffer
  }
  if { [regexp {^sg13g2_(s?df|dl[hl])} $master] } {
    return flop
  }
  return gate
}

proc read_layout {} {
  if { [info exists ::env(ODB_FILE)] && $::env(ODB_FILE) != "" } {
    read_db $::env(ODB_FILE)
  } else {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_def $::env(DEF_FILE)
  }
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    puts "check_change1_gates: no design in $::env(DEF_FILE)"
    exit 2
  }
  return $block
}

proc is_supply { iterm } {
  return [expr { [lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0 }]
}

# dump
# inst NAME MASTER X Y ORIENT, then net KEY NAME MEMBERS with the driving pin as key
proc dump { block path } {
  set out [open $path w]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out [list inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  set nets 0
  foreach net [$block getNets] {
    if { [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    set drivers {}
    set members {}
    foreach iterm [$net getITerms] {
      if { [is_supply $iterm] } {
        continue
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend members $pin
      if { [$iterm isOutputSignal] } {
        lappend drivers $pin
      }
    }
    foreach bterm [$net getBTerms] {
      lappend members "PORT:[$bterm getName]"
      if { [$bterm getIoType] == "INPUT" } {
        lappend drivers "PORT:[$bterm getName]"
      }
    }
    if { [llength $members] == 0 } {
      continue
    }
    set key [expr { [llength $drivers] ? [join [lsort $drivers] +] : "NET:[$net getName]" }]
    puts $out [list net $key [$net getName] {*}[lsort $members]]
    incr nets
  }
  close $out
  puts "dumped [llength [$block getInsts]] instances and $nets signal nets"
}

proc load_dump { path side } {
  upvar #0 inst_$side insts pin_$side pins members_$side members net_name_$side net_names
  if { ![file exists $path] } {
    puts "check_change1_gates: $path is missing"
    exit 2
  }
  set in [open $path r]
  while { [gets $in line] >= 0 } {
    switch -- [lindex $line 0] {
      inst {
        set insts([lindex $line 1]) [lrange $line 2 end]
      }
      net {
        set key [lindex $line 1]
        set net_names($key) [lindex $line 2]
        set members($key) [lrange $line 3 end]
        foreach pin $members($key) {
          set pins($pin) $key
        }
      }
      default {
        puts "check_change1_gates: unparsed line in $path: [string range $line 0 80]"
        exit 2
      }
    }
  }
  close $in
  if { [array size insts] == 0 || [array size members] == 0 } {
    puts "check_change1_gates: $path holds no instances or nets"
    exit 2
  }
}

proc split_pin { pin } {
  set cut [string last / $pin]
  return [list [string range $pin 0 [expr { $cut - 1 }]] [string range $pin [expr { $cut + 1 }] end]]
}

proc net_of { side key } {
  upvar #0 net_name_$side names
  return [expr { $key == "" ? "(open)" : [name_of $names($key)] }]
}

proc compare {} {
  global inst_a0 inst_a1 pin_a0 pin_a1 members_a0 members_a1
  load_dump $::env(A0_DUMP) a0
  load_dump $::env(A1_DUMP) a1
  set failures {}

  # instances
  foreach name [lsort [array names inst_a0]] {
    if { ![info exists inst_a1($name)] } {
      lappend failures "instance [name_of $name] ([lindex $inst_a0($name) 0]) is gone"
    } elseif { $inst_a0($name) != $inst_a1($name) } {
      lappend failures "instance [name_of $name] changed from $inst_a0($name) to $inst_a1($name)"
    }
  }
  foreach name [lsort [array names inst_a1]] {
    if { ![info exists inst_a0($name)] } {
      lappend failures "instance [name_of $name] ([lindex $inst_a1($name) 0]) is new"
    }
  }

  # drivers of the sorter insert enables, whose B_N may move
  set enable_drivers {}
  foreach key [array names members_a0] {
    if { [regexp {^g_lane\[[0-9]+\]\.u_lane\.u_sorter\.insert_enable$} [net_of a0 $key]] } {
      set driver [lindex [split_pin $key] 0]
      if { [string match PORT:* $key] || [string match NET:* $key] || [string first + $key] >= 0 } {
        lappend failures "[net_of a0 $key] has no single cell driver in A0"
        continue
      }
      dict set enable_drivers $driver [lindex $inst_a0($driver) 0]
    }
  }
  if { [dict size $enable_drivers] == 0 } {
    puts "check_change1_gates: no g_lane\[N\].u_lane.u_sorter.insert_enable net in A0"
    exit 2
  }

  # pins of the instances in both
  set changes {}
  foreach pin [lsort -unique [concat [array names pin_a0] [array names pin_a1]]] {
    if { [string match PORT:* $pin] } {
      continue
    }
    set inst [lindex [split_pin $pin] 0]
    if { ![info exists inst_a0($inst)] || ![info exists inst_a1($inst)] } {
      continue
    }
    set before [expr { [info exists pin_a0($pin)] ? $pin_a0($pin) : "" }]
    set after [expr { [info exists pin_a1($pin)] ? $pin_a1($pin) : "" }]
    if { $before == $after && ($before == "" || $members_a0($before) == $members_a1($after)) } {
      continue
    }
    if { $before != $after } {
      dict lappend changes $inst [list moved $pin $before $after]
    } elseif { $before == $pin } {
      set added {}
      set removed {}
      foreach member $members_a1($after) {
        if { [lsearch -sorted $members_a0($before) $member] < 0 } {
          lappend added $member
        }
      }
      foreach member $members_a0($before) {
        if { [lsearch -sorted $members_a1($after) $member] < 0 } {
          lappend removed $member
        }
      }
      dict lappend changes $inst [list loads $pin $added $removed]
    } else {
      dict lappend changes $inst [list shared $pin $before $after]
    }
  }

  # ports keep their nets, and input ports gain no loads
  foreach pin [lsort -unique [concat [array names pin_a0 PORT:*] [array names pin_a1 PORT:*]]] {
    set before [expr { [info exists pin_a0($pin)] ? $pin_a0($pin) : "" }]
    set after [expr { [info exists pin_a1($pin)] ? $pin_a1($pin) : "" }]
    if { $before != $after } {
      lappend failures "[name_of $pin] moved from [net_of a0 $before] to [net_of a1 $after]"
    } elseif { $before == $pin } {
      foreach member $members_a1($after) {
        if { [lsearch -sorted $members_a0($before) $member] < 0 } {
          lappend failures "[name_of $member] added to [net_of a1 $after], which an input port drives"
        }
      }
    }
  }

  # judge every touched instance
  set used {}
  set report {}
  dict for { inst list } $changes {
    set master [lindex $inst_a0($inst) 0]
    set kind [kind_of $master]
    set spare [is_spare $inst]
    set notes {}
    set moved 0
    set loaded 0
    foreach change $list {
      lassign $change what pin before after
      set pin_name [lindex [split_pin $pin] 1]
      switch $what {
        moved {
          incr moved
          lappend notes "$pin_name [net_of a0 $before] -> [net_of a1 $after]"
          if { $spare } {
            continue
          }
          set new_driver [lindex [split_pin $after] 0]
          if { ![dict exists $enable_drivers $inst] || $pin_name != "B_N" } {
            lappend failures "[name_of $inst] ($master) is not a spare cell, and its pin $pin_name moved\
              from [net_of a0 $before] to [net_of a1 $after]"
          } elseif { $after == "" || ![info exists inst_a1($new_driver)] || ![is_spare $new_driver] } {
            lappend failures "[name_of $inst] B_N moved to [net_of a1 $after], which no spare gate drives"
          }
        }
        loads {
          incr loaded
          set added $before
          set removed $after
          lappend notes "$pin_name [net_of a0 $pin]: +[llength $added] -[llength $removed] loads"
          if { $spare } {
            continue
          }
          foreach member $added {
            if { ![is_spare [lindex [split_pin $member] 0]] } {
              lappend failures "[name_of $member] added to [net_of a1 $pin], which is not a spare cell's pin"
            }
          }
          if { [llength $added] && [lsearch {flop buffer tie} $kind] < 0 } {
            lappend failures "[name_of $inst] ($master) gains loads, and only flops, buffers and ties may"
          }
        }
        shared {
          lappend notes "$pin_name on [net_of a1 $after], whose other pins changed"
        }
      }
    }
    if { $spare && $kind == "flop" } {
      lappend failures "spare flop [name_of $inst] touched: [join $notes {, }]"
    }
    if { $spare && $kind == "buffer" } {
      set kind gate
    }
    if { $spare && $kind == "gate" && ($moved || $loaded) } {
      lappend used $inst
    }
    set class [expr { $spare ? "spare $kind" : ($moved ? "pin moved" : ($loaded ? "gains loads" : "shares a net")) }]
    if { $spare && $kind == "gate" } {
      set class [expr { $moved || $loaded ? "spare gate, used" : "spare gate, idle" }]
    }
    lappend report [list $class [name_of $inst] $master [join $notes {; }]]
  }

  puts "touched instances: [llength $report]"
  foreach line [lsort -index 0 [lsort -index 1 $report]] {
    lassign $line class name master notes
    puts [format "  %-18s %-58s %-18s %s" $class $name $master $notes]
  }
  if { [llength $used] > $::spare_gate_limit } {
    lappend failures "[llength $used] spare gates used, more than $::spare_gate_limit"
  }
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "insert enable drivers: [dict size $enable_drivers] ([join [lsort -unique [dict values $enable_drivers]] {, }])"
  puts "spare gates used: [llength $used] (limit $::spare_gate_limit)"
  puts "check_change1_gates: [llength $failures] failed"
  exit [expr { [llength $failures] ? 1 : 0 }]
}

# test layouts
# change1 follows the first ECO step with 8 spare gates a lane:
#   in_raster = head_x[15] | (head_x[14:11] == 0 & head_x[10:7] != 4'b1111)
#   offered = head_valid & in_raster, which replaces head_valid on B_N of the enable driver
# The other cases add one fault to it.
proc net_named { block name } {
  if { ![info exists ::nets_by_name] } {
    foreach net [$block getNets] {
      set ::nets_by_name([name_of [$net getName]]) $net
    }
  }
  if { ![info exists ::nets_by_name($name)] } {
    puts "check_change1_gates: no net $name"
    exit 2
  }
  return $::nets_by_name($name)
}

proc hook { block inst pin net } {
  set object [$block findInst $inst]
  if { $object == "NULL" } {
    puts "check_change1_gates: no instance $inst"
    exit 2
  }
  # spares are kept as dont_touch in the database, and lose it once used
  $object setDoNotTouch 0
  set iterm [$object findITerm $pin]
  foreach touched [list [$iterm getNet] $net] {
    if { $touched != "NULL" } {
      $touched setDoNotTouch 0
    }
  }
  $iterm disconnect
  if { $net != "NULL" } {
    $iterm connect $net
  }
}

proc new_net { block name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc build_case { block case } {
  set offered {}
  for { set lane 0 } { $lane < 3 } { incr lane } {
    set spare spare_lane${lane}
    set queue "g_lane\[$lane\].u_lane.u_queue"
    set enable [net_named $block "g_lane\[$lane\].u_lane.u_sorter.insert_enable"]
    set driver ""
    foreach iterm [$enable getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    foreach bit {7 8 9 10 11 12 13 14 15} {
      set x($bit) [net_named $block "$queue.head_x\[$bit\]"]
    }
    set valid [[$driver findITerm B_N] getNet]
    foreach net {high_a high_b mid_a mid_b mid_any high_zero outside offered} {
      set n($net) [new_net $block eco1_lane${lane}_$net]
    }

    hook $block ${spare}_nor2_1_0 A $x(14)
    hook $block ${spare}_nor2_1_0 B $x(13)
    hook $block ${spare}_nor2_1_0 Y $n(high_a)
    hook $block ${spare}_nor2_1_1 A $x(12)
    hook $block ${spare}_nor2_1_1 B $x(11)
    hook $block ${spare}_nor2_1_1 Y $n(high_b)
    hook $block ${spare}_nand2_1_0 A $x(10)
    hook $block ${spare}_nand2_1_0 B $x(9)
    hook $block ${spare}_nand2_1_0 Y $n(mid_a)
    hook $block ${spare}_nand2_1_1 A $x(8)
    hook $block ${spare}_nand2_1_1 B $x(7)
    hook $block ${spare}_nand2_1_1 Y $n(mid_b)
    hook $block ${spare}_or2_1_0 A $n(mid_a)
    hook $block ${spare}_or2_1_0 B $n(mid_b)
    hook $block ${spare}_or2_1_0 X $n(mid_any)
    hook $block ${spare}_and2_1_0 A $n(high_a)
    hook $block ${spare}_and2_1_0 B $n(high_b)
    hook $block ${spare}_and2_1_0 X $n(high_zero)
    hook $block ${spare}_a21oi_1_0 A1 $n(high_zero)
    hook $block ${spare}_a21oi_1_0 A2 $n(mid_any)
    hook $block ${spare}_a21oi_1_0 B1 $x(15)
    hook $block ${spare}_a21oi_1_0 Y $n(outside)
    # A1 stays on its tie low
    hook $block ${spare}_mux2_1_0 A0 $valid
    hook $block ${spare}_mux2_1_0 S $n(outside)
    hook $block ${spare}_mux2_1_0 X $n(offered)
    hook $block [$driver getName] B_N $n(offered)
    lappend offered $n(offered)
    set enables($lane) $enable
  }

  switch $case {
    change1 {}
    gates31 {
      # seven more gates from one grid cluster, on head_x of lane 0
      set net [net_named $block "g_lane\[0\].u_lane.u_queue.head_x\[0\]"]
      foreach gate {nand2_1_0 nand2_1_1 nand2_1_2 nor2_1_0 nor2_1_1 nor2_1_2 xor2_1_0} {
        hook $block spare_grid0_$gate A $net
      }
    }
    moved {
      # one load of lane 0's insert enable taken over to the new enable term
      foreach iterm [$enables(0) getITerms] {
        if { ![$iterm isOutputSignal] } {
          hook $block [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lindex $offered 0]
          break
        }
      }
    }
    spare_flop {
      hook $block spare_lane0_sdfrbpq_1_0 D [lindex $offered 0]
    }
    logic_load {
      hook $block spare_grid0_inv_1_0 A $enables(0)
    }
    default {
      puts "check_change1_gates: unknown case $case"
      exit 2
    }
  }
}

switch -- [expr { [info exists ::env(STEP)] ? $::env(STEP) : "" }] {
  dump {
    dump [read_layout] $::env(DUMP_FILE)
  }
  compare {
    compare
  }
  case {
    set block [read_layout]
    build_case $block $::env(CASE)
    write_def $::env(OUT_DEF)
    if { [info exists ::env(OUT_ODB)] } {
      write_db $::env(OUT_ODB)
    }
  }
  default {
    puts "check_change1_gates: STEP must be dump, compare or case"
    exit 2
  }
}

# netlist edits on spare cells, with every touched net remembered for rerouting

set ::touched_nets {}
set ::used_cells {}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error ECO 1 "no net $name"
  }
  return $net
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error ECO 2 "no instance $name"
  }
  return $inst
}

proc pin_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error ECO 3 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc touch { net } {
  if { $net != "NULL" && [lsearch -exact $::touched_nets $net] < 0 } {
    lappend ::touched_nets $net
  }
}

proc output_net { inst pin } {
  set net [[pin_of $inst $pin] getNet]
  if { $net == "NULL" } {
    utl::error ECO 4 "[$inst getName]/$pin drives no net"
  }
  return $net
}

# an input pin moves to another net; both nets get rerouted
# spare ties and kept nets are dont_touch, which is lifted for the move alone
proc rewire { inst pin net } {
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  touch $old
  set held [expr { $old != "NULL" && [$old isDoNotTouch] }]
  if { $held } {
    $old setDoNotTouch 0
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  if { $held } {
    $old setDoNotTouch 1
  }
  $net setDoNotTouch $kept
  touch $net
}

# a spare cell of the cluster, unused so far: its output drives nothing and its inputs sit on ties
proc take_spare { cluster master change } {
  set block [ord::get_db_block]
  set kind [regsub {^sg13g2_} $master {}]
  for { set index 0 } { $index < 16 } { incr index } {
    set inst [$block findInst spare_${cluster}_${kind}_$index]
    if { $inst == "NULL" } {
      break
    }
    if { [dict exists $::used_cells [$inst getName]] } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] != "SIGNAL" } {
        continue
      }
      set net [$iterm getNet]
      if { [$mterm getIoType] == "OUTPUT" && $net != "NULL" && ![string match *sdfrbp* $master] } {
        set free 0
      }
      if { [$mterm getIoType] == "INPUT" && [lsearch {CLK RESET_B SCD SCE} [$mterm getName]] < 0
           && ($net == "NULL" || ![string match spare_*_tie_* [$net getName]]) } {
        set free 0
      }
    }
    if { $free } {
      dict set ::used_cells [$inst getName] $change
      $inst setDoNotTouch 0
      return $inst
    }
  }
  utl::error ECO 5 "cluster $cluster has no free $master"
}

# a new net driven by a spare gate's output
proc drive { inst pin name } {
  set iterm [pin_of $inst $pin]
  if { [$iterm getNet] != "NULL" } {
    utl::error ECO 6 "[$inst getName]/$pin already drives [[$iterm getNet] getName]"
  }
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net != "NULL" } {
    utl::error ECO 7 "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $iterm connect $net
  touch $net
  return $net
}

# a spare gate: inputs as a list of pin net pairs, output on a new net
proc gate { cluster master change inputs output name } {
  set inst [take_spare $cluster $master $change]
  foreach { pin net } $inputs {
    rewire $inst $pin $net
  }
  return [drive $inst $output $name]
}

# driver of a net that has exactly one
proc driver_of { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] != 1 } {
    utl::error ECO 8 "[$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# output net of a register found by its name in the synthesized netlist
proc register_output { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error ECO 9 "[llength $found] registers match $pattern"
  }
  return [output_net [lindex $found 0] Q]
}

# source of a reset or clock net through buffers and inverters
proc net_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set iterm [driver_of $net]
    set inst [$iterm getInst]
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set net [[pin_of $inst A] getNet]
  }
  utl::error ECO 10 "no root found for [$net getName]"
}

proc log_cell { inst } {
  set connections {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] != "SIGNAL" && [$mterm getSigType] != "CLOCK" } {
      continue
    }
    set net [$iterm getNet]
    lappend connections "[$mterm getName]=[expr { $net == "NULL" ? "-" : [$net getName] }]"
  }
  lassign [$inst getLocation] x y
  utl::info ECO 20 "[$inst getName] [[$inst getMaster] getName] at [format %.2f [expr { $x / 1000.0 }]] [format %.2f [expr { $y / 1000.0 }]]: [join $connections { }]"
}

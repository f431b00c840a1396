set ::clock_ports {clk_core clk_pix clk_ctl}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master getType] == "BLOCK" || [$master isSequential]
                 || [string match sg13g2_*gcp* [$master getName]] }]
}

# a clock whose port drives only sinks got no tree, which the builder allows for ten
# registers or fewer: one buffer then takes the port's load
proc mend_clock_roots { } {
  set block [ord::get_db_block]
  foreach clock $::clock_ports {
    set net [[$block findBTerm $clock] getNet]
    set loads [input_loads $net]
    set sinks 0
    foreach iterm $loads {
      incr sinks [is_sink $iterm]
    }
    if { $sinks < [llength $loads] } {
      continue
    }
    if { [llength $loads] > 8 } {
      utl::error FLW 960 "$clock drives [llength $loads] pins from its port and has no tree"
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
      -buffer_name ${clock}_root -net_name ${clock}_root
    utl::info FLW 961 "$clock had no tree, [llength $loads] pins now behind ${clock}_root"
  }
}

# macro clock pins wait outside the tree, so that the builder balances the registers alone
proc hold_macro_clocks { } {
  set ::macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^[AB]_CLK$} $pin] && [$iterm getNet] != "NULL" } {
        lappend ::macro_clocks [list $inst $pin [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 966 "[llength $::macro_clocks] macro clock pins held out of the tree"
}

# capture clock latency, slow corner, of the ends of a clock: per register, or of one macro pin
proc capture_latencies { clock { pins {} } } {
  if { [llength $pins] } {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1 -corner slow]
  } else {
    set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
      -endpoint_path_count 1 -corner slow]
  }
  set latencies {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [[$inst getMaster] getType] == "BLOCK" && [llength $pins] == 0 } {
      continue
    }
    dict set latencies [$inst getName] [expr { [$path target_clk_delay] * 1e9 }]
  }
  return $latencies
}

proc mean_latency { clock } {
  set latencies [dict values [capture_latencies $clock]]
  if { [llength $latencies] == 0 } {
    utl::error FLW 962 "no timed register on $clock"
  }
  return [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
}

proc macro_latency { inst pin } {
  set port [string index $pin 0]
  set ends [get_pins -quiet "[$inst getName]/${port}_ADDR*"]
  set latencies [dict values [capture_latencies "" $ends]]
  if { [llength $latencies] == 0 } {
    return ""
  }
  return [lindex $latencies 0]
}

# nets of the new tree from the pin's old net down to the leaf nearest the macro pin, those
# behind an odd count of inverters left out
proc branch_nets { net inst pin } {
  lassign [[$inst findITerm $pin] getAvgXY] found px py
  set branch [list $net]
  set inverted 0
  while { 1 } {
    set next ""
    set closest -1
    foreach iterm [input_loads $net] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if { ![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master] } {
        continue
      }
      lassign [$cell getLocation] bx by
      set distance [expr { abs($bx - $px) + abs($by - $py) }]
      if { $closest < 0 || $distance < $closest } {
        set closest $distance
        set next [[$cell findITerm [expr { [string match sg13g2_inv* $master] ? "Y" : "X" }]] getNet]
        set flips [string match sg13g2_inv* $master]
      }
    }
    if { $next == "" || $next == "NULL" } {
      return $branch
    }
    set net $next
    set inverted [expr { $inverted ^ $flips }]
    if { !$inverted } {
      lappend branch $net
    }
  }
}

# clock port behind a net, through buffers, inverters and clock gates
proc clock_root { net } {
  for { set depth 0 } { $depth < 200 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*gcp* $master] } {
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

# each macro clock pin joins the net of its branch whose latency comes nearest the mean of
# its clock's registers less early, keeping a fanout of 8
proc place_macro_clocks { early } {
  set means {}
  foreach clock $::clock_ports {
    dict set means $clock [mean_latency $clock]
  }
  foreach entry $::macro_clocks {
    lassign $entry inst pin net
    set iterm [$inst findITerm $pin]
    set clock [clock_root $net]
    if { $clock == "" } {
      utl::error FLW 967 "[$inst getName]/$pin has no clock port behind it"
    }
    set target [expr { [dict get $means $clock] - $early }]
    set best ""
    set best_gap 0
    set sharpest ""
    foreach candidate [branch_nets $net $inst $pin] {
      if { [llength [input_loads $candidate]] >= 8 } {
        continue
      }
      $iterm connect $candidate
      estimate_parasitics -placement
      set latency [macro_latency $inst $pin]
      set slew [get_property [get_pins "[$inst getName]/$pin"] slew_max]
      $iterm disconnect
      if { $latency == "" } {
        continue
      }
      # where a slew limit is set, a net whose edge at the pin is slower is taken only when no
      # other has room, and then the sharpest
      if { [info exists ::env(MACRO_CLOCK_SLEW)] && $slew > $::env(MACRO_CLOCK_SLEW) } {
        if { $sharpest == "" || $slew < $sharpest_slew } {
          set sharpest $candidate
          set sharpest_slew $slew
          set sharpest_latency $latency
        }
        continue
      }
      set gap [expr { abs($latency - $target) }]
      if { $best == "" || $gap < $best_gap } {
        set best $candidate
        set best_gap $gap
        set best_latency $latency
      }
    }
    if { $best == "" && $sharpest != "" } {
      set best $sharpest
      set best_latency $sharpest_latency
    }
    if { $best == "" } {
      utl::error FLW 968 "no net with room found for [$inst getName]/$pin"
    }
    set mean [dict get $means $clock]
    if { $best_latency < $mean - 0.5 || $best_latency > $mean } {
      set twin [twin_buffer $inst $pin $net $mean]
      if { $twin != "" } {
        set best $twin
        set best_latency [macro_latency $inst $pin]
      }
    }
    if { [$iterm getNet] == "NULL" } {
      $iterm connect $best
    }
    if { $best_latency < $mean - 0.5 } {
      set best [delay_chain $inst $pin $best $target]
      set best_latency [macro_latency $inst $pin]
    }
    utl::info FLW 969 [format "%s/%s on %s: %.3f ns against a register mean of %.3f" \
      [$inst getName] $pin [$best getName] $best_latency $mean]
  }
  estimate_parasitics -placement
}

# a branch that ends early, as near the clock port, gets cells in series at the macro pin
# until the pin reaches the target: delay cells for the bulk, then buffers, so that the pin
# sees a buffer's edge
proc delay_chain { inst pin net target } {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  lassign [macro_side $inst $pin] px py
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_[string tolower $pin]
  set latency [macro_latency $inst $pin]
  for { set stage 0 } { $stage < 8 } { incr stage } {
    set kind [expr { $target - $latency > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2" }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $kind] ${name}_delay$stage]
    set output [odb::dbNet_create $block ${name}_delay_net$stage]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    $iterm connect $output
    set net $output
    estimate_parasitics -placement
    set latency [macro_latency $inst $pin]
    if { $latency >= $target && $kind == "sg13g2_buf_2" } {
      break
    }
  }
  return $net
}

# a place just outside the keep-out on the side of the macro that its pins face
proc macro_side { inst pin } {
  lassign [[$inst findITerm $pin] getAvgXY] found px py
  set box [$inst getBBox]
  set gap [expr { [dbu $::env(MACRO_KEEPOUT)] + [row_height] }]
  if { $py < ([$box yMin] + [$box yMax]) / 2 } {
    return [list $px [expr { [$box yMin] - $gap }]]
  }
  return [list $px [expr { [$box yMax] + $gap }]]
}

# where every net of the branch near the mean is full, a copy of one of its buffers, fed from
# the same net and standing at the macro pin, drives the pin alone
proc twin_buffer { inst pin net mean } {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  lassign [macro_side $inst $pin] px y
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_[string tolower $pin]
  foreach candidate [lreverse [branch_nets $net $inst $pin]] {
    set driver [driver_of $candidate]
    if { $driver == "NULL" } {
      continue
    }
    set master [[$driver getInst] getMaster]
    if { ![string match sg13g2_buf* [$master getName]] } {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if { [llength [input_loads $parent]] >= 8 } {
      continue
    }
    set buffer [odb::dbInst_create $block $master ${name}_clock]
    set output [odb::dbNet_create $block ${name}_clock_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $output
    $buffer setLocation $px $y
    $buffer setPlacementStatus PLACED
    $iterm connect $output
    estimate_parasitics -placement
    set latency [macro_latency $inst $pin]
    if { $latency != "" && $latency >= $mean - 0.5 && $latency <= $mean } {
      return $output
    }
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  return ""
}

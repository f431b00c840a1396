# usage: openroad -exit -no_init check_desc_pins.tcl  (NETLIST, and TOP unless trough_msk, in the
# environment)
# Every input pin of the descriptor SRAM must be driven, through buffers and
# inverters only, by a tie cell or by a flop whose asynchronous pins are tied
# off. An asynchronous reset would otherwise move the pins inside the macro's
# setup and hold window.

set platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/sg13g2_sram/lef/RM_IHPSG13_*_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
if {[info exists ::env(TOP)] && $::env(TOP) != ""} {
  link_design $::env(TOP)
} else {
  link_design trough_msk
}

set block [ord::get_db_block]
set failures 0
set checked 0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc report_failure {pin text} {
  upvar failures failures
  puts "FAIL $pin: $text"
  incr failures
}

set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 1} {
  puts "FAIL expected one descriptor SRAM, found [llength $macros]"
  exit 1
}

set macro [lindex $macros 0]
foreach iterm [$macro getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^A_(MEN|WEN|REN|ADDR|DIN|BM)} $pin]} {
    continue
  }
  incr checked
  set net [$iterm getNet]
  if {$net == "NULL"} {
    report_failure $pin "unconnected"
    continue
  }

  # walk back through buffers and inverters
  set steps 0
  while {1} {
    set driver [driver_of $net]
    if {$driver == ""} {
      report_failure $pin "net [$net getName] has no cell driver"
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $cell] && $steps < 20} {
      set input ""
      foreach candidate [[$driver getInst] getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
      set net [$input getNet]
      incr steps
      continue
    }
    if {[regexp {^sg13g2_tie} $cell]} {
      break
    }
    if {![regexp {^sg13g2_s?df} $cell]} {
      report_failure $pin "driven by $cell [[$driver getInst] getName], not by a flop"
      break
    }

    # asynchronous pins of the flop
    foreach async [[$driver getInst] getITerms] {
      set name [[$async getMTerm] getName]
      if {$name ni {RESET_B SET_B}} {
        continue
      }
      set async_net [$async getNet]
      set async_driver [driver_of $async_net]
      if {$async_driver == "" || ![regexp {^sg13g2_tiehi} [[[$async_driver getInst] getMaster] getName]]} {
        report_failure $pin "flop [[$driver getInst] getName] has $name on net [$async_net getName]"
      }
    }
    break
  }
}

puts "descriptor SRAM pins checked: $checked, failures: $failures"
if {$checked == 0 || $failures > 0} {
  exit 1
}

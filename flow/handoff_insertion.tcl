foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# nominal delays, since OCV derating is the chip's to apply
unset_timing_derate

proc arrival { object } {
  set value [get_property $object arrival_max_rise]
  if { ![string is double -strict $value] } {
    utl::error FLW 992 "no clock arrival at [get_full_name $object]"
  }
  return $value
}

# A two-port SRAM is a register of both its clocks, and every one of its clock pins comes
# back for each, so a pin counts only for the clock that reaches it.
set block [ord::get_db_block]
if { [llength [all_clocks]] == 0 } {
  utl::error FLW 993 "no clocks in $::env(SDC_FILE)"
}
puts "== insertion delay, $::env(CORNER) corner, rising edge, ns"
puts [format "%-10s %-10s %6s %8s %8s %8s" clock sinks count mean min max]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set sources [get_property [get_clocks $clock] sources]
  if { [llength $sources] != 1 } {
    utl::error FLW 995 "$clock has [llength $sources] sources"
  }
  set origin [arrival $sources]
  set delays {registers {} macros {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { $clock ni [lmap reaching [get_property $pin clocks] { get_name $reaching }] } {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set kind [expr { [[$inst getMaster] getType] == "BLOCK" ? "macros" : "registers" }]
    dict lappend delays $kind [expr { [arrival $pin] - $origin }]
  }
  if { [llength [dict get $delays registers]] == 0 } {
    utl::error FLW 994 "no registers on $clock"
  }
  dict for { kind values } $delays {
    if { [llength $values] == 0 } {
      puts [format "%-10s %-10s %6d %8s %8s %8s" $clock $kind 0 - - -]
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "%-10s %-10s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# The registers that drive key_data and key_valid sit below the box units' new gates on the
# same tree, so their spread is the skew that the key outputs' budgets see.
set key_values {}
foreach pin [get_fanin -to [get_ports key_*] -startpoints_only] {
  if { [get_property $pin is_clock] eq "1" || [get_property $pin direction] eq "input" } {
    lappend key_values [expr { [arrival $pin] - [arrival [get_property [get_clocks clk_pix] sources]] }]
  }
}
if { [llength $key_values] == 0 } {
  utl::error FLW 996 "no registers drive the key outputs"
}
puts [format "%-10s %-10s %6d %8.3f %8.3f %8.3f" clk_pix key_out [llength $key_values] \
  [expr { [tcl::mathop::+ {*}$key_values] / [llength $key_values] }] \
  [tcl::mathfunc::min {*}$key_values] [tcl::mathfunc::max {*}$key_values]]

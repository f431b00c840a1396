# placed timing in the functional mode, with ideal clocks at the slow corner, and the macros'
# read paths from data-out pin to capture flop
define_corners slow
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts "== worst paths by clock, functional mode"
foreach clock { clk_core clk_pix clk_ctl } {
  set period [get_property [get_clocks $clock] period]
  set paths [find_timing_paths -path_group $clock -group_path_count 10 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "no paths found for $clock"
  }
  set worst [get_property [lindex $paths 0] slack]
  puts [format "%-10s worst %7.3f ns, target %7.3f ns (5%% of %.3f)" $clock $worst [expr { -0.05 * $period }] $period]
  foreach path $paths {
    puts [format "  %7.3f %s <- %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

puts "== read paths by macro, data-out pin to capture flop"
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [string map {\\ {}} [$macro getName]]
  set worst ""
  set far 0.0
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_name "$name/[[$iterm getMTerm] getName]"
    set paths [find_timing_paths -from [get_pins $pin_name] -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
      set flop [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
      lassign [$flop getLocation] x y
      set distance [expr { (abs($x - ([$pin_box xMin] + [$pin_box xMax]) / 2) + abs($y - [$pin_box yMin])) / double($dbu) }]
      set far [expr { max($far, $distance) }]
    }
  }
  if { $worst == "" } {
    error "no read path found from $name"
  }
  puts [format "%-60s worst %7.3f ns, farthest capture flop %6.1f um" $name $worst $far]
}

define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the stage: placement before routing, the global routes, then extraction
set stage $::env(STAGE)
switch $stage {
  place - cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  default { read_spef $::env(SPEF_FILE) }
}
if { $stage != "place" } {
  set_propagated_clock [all_clocks]
}

proc value_of { table key fallback } {
  if { [dict exists $table $key] } {
    return [dict get $table $key]
  }
  return $fallback
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]

# cells and areas
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master getType] == "BLOCK" } {
    set kind macros
  } elseif { [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] } {
    dict incr counts fill
    continue
  } elseif { [string match spare_* [$inst getName]] } {
    set kind spares
  } elseif { [string match sg13g2_sdf* $name] } {
    set kind flops
  } elseif { [string match sg13g2_tie* $name] } {
    set kind ties
  } elseif { [string match sg13g2_antenna* $name] } {
    set kind antennas
  } elseif { [string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name] } {
    set kind buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr { [value_of $areas $kind 0.0] + $area }]
  if { $kind != "macros" } {
    dict incr counts cells
    dict set areas cells [expr { [value_of $areas cells 0.0] + $area }]
  }
}

set dbu [$block getDbUnitsPerMicron]
set square [expr { double($dbu) * $dbu }]
puts "== run record"
puts [format "%-28s %12s %14s" "" "instances" "area um2"]
foreach kind {cells flops logic ties buffers antennas spares macros} {
  puts [format "%-28s %12d %14.0f" $kind [value_of $counts $kind 0] \
    [expr { [value_of $areas $kind 0.0] / $square }]]
}
puts [format "%-28s %12d" "fill (not counted)" [value_of $counts fill 0]]
puts [format "%-28s %12.0f x %.0f um" "core" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
puts [format "%-28s %12.1f %%" "utilization" \
  [expr { 100.0 * ([value_of $areas cells 0.0] + [value_of $areas macros 0.0]) / $core_area }]]

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_property $clock name]
}
set clocks [lsort $clocks]

proc slack_summary { clock delay corner } {
  set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack -corner $corner]
  set total 0.0
  set failing 0
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  if { $worst == "" } {
    set worst nan
  }
  return [list $worst $total $failing]
}

# setup at the slow corner, hold at the fast one
puts ""
puts [format "%-28s %12s %14s %10s %12s %10s" "by clock" "setup wns" "setup tns" "failing" "hold wns" "failing"]
foreach clock $clocks {
  lassign [slack_summary $clock max slow] setup_wns setup_tns setup_failing
  lassign [slack_summary $clock min fast] hold_wns hold_tns hold_failing
  puts [format "%-28s %12.3f %14.3f %10d %12.3f %10d" $clock $setup_wns $setup_tns $setup_failing \
    $hold_wns $hold_failing]
}

# the sorter loop keeps 1.0 ns of setup slack for a late gate on its insert enable
set sorter [get_cells -quiet {*.u_sorter.entry_*}]
if { [llength $sorter] == 0 } {
  utl::error FLW 970 "no sorter registers found"
}
set loop [lindex [find_timing_paths -path_delay max -from $sorter -to $sorter -corner slow -sort_by_slack] 0]
if { $loop == "" } {
  utl::error FLW 971 "no timed path through the sorter loop"
}
set slack [get_property $loop slack]
puts [format "%-28s %12.3f %s" "sorter loop setup" $slack [expr { $slack >= 1.0 ? "(1.0 kept)" : "(under 1.0)" }]]

# nets kept for late changes
foreach pattern {u_reg_if.status_read u_reg_if.read_strobe *.u_sorter.insert_enable} {
  set found 0
  foreach net [$block getNets] {
    if { [string match $pattern [string map {\\ {}} [$net getName]]] } {
      incr found
    }
  }
  puts [format "%-28s %12d" "nets $pattern" $found]
}

if { $stage != "place" } {
  puts ""
  puts "== clock trees"
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3
  }
  report_clock_skew -corner slow -digits 3
}

puts ""
foreach clock $clocks {
  puts "== worst setup path to $clock"
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack \
    -format full_clock -digits 3 -corner slow
}
foreach clock $clocks {
  puts "== worst hold path to $clock"
  report_checks -path_delay min -to [get_clocks $clock] -group_path_count 1 -sort_by_slack \
    -format full_clock -digits 3 -corner fast
}
puts "== sorter loop"
report_checks -path_delay max -from $sorter -to $sorter -corner slow -format full_clock -digits 3

# static drop, default activity, fed from every top strap
puts ""
puts "== supply"
report_power -corner slow
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow

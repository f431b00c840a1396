foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
    continue
  } elseif { [string match spare_* [$inst getName]] } {
    set kind spares
  } elseif { [string match sg13g2_sdf* $name] } {
    set kind flops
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
foreach kind {cells flops logic buffers spares macros} {
  puts [format "%-28s %12d %14.0f" $kind [value_of $counts $kind 0] \
    [expr { [value_of $areas $kind 0.0] / $square }]]
}
puts [format "%-28s %12.0f x %.0f um" "core" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
puts [format "%-28s %12.1f %%" "utilization" \
  [expr { 100.0 * ([value_of $areas cells 0.0] + [value_of $areas macros 0.0]) / $core_area }]]

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_property $clock name]
}
set clocks [lsort $clocks]

# setup slack by clock, placement parasitics, slow corner
puts ""
puts [format "%-28s %12s %14s %10s" "setup" "wns ns" "tns ns" "failing"]
foreach clock $clocks {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set total 0.0
  set failing 0
  set wns ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $wns == "" || $slack < $wns } {
      set wns $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  puts [format "%-28s %12.3f %14.3f %10d" $clock $wns $total $failing]
}

puts ""
foreach clock $clocks {
  puts "== worst path to $clock"
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack \
    -format full -digits 3
}

# static drop at this placement, default activity and no clock tree, fed from every top strap
puts ""
puts "== supply"
report_power
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD
analyze_power_grid -net VSS

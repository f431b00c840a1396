# setup and hold at one corner of the endpoints that revision 2's edit touches, on either
# revision's final database; rows that revision 1 lacks print as -
# environment: ODB_FILE, SPEF_FILE, SDC_FILE, LIB_FILES, CORNER, FOUND_TCL

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FOUND_TCL)

proc worst { delay args } {
  if { [catch { set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] }] } {
    return "-"
  }
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc row { label args } {
  puts [format "%-40s %-5s %8s %8s" $label $::env(CORNER) [worst max {*}$args] [worst min {*}$args]]
}

proc pins_of { pattern } {
  return [get_pins -quiet $pattern]
}

puts [format "%-40s %-5s %8s %8s" endpoint corner setup hold]

# lanes: every path through change 1's term, and the sorter loop
for { set lane 0 } { $lane < 4 } { incr lane } {
  set term [lindex $::found(lane_$lane) 1]
  row "lane $lane change 1 term" -through [get_nets $term]
  set sorter [get_cells "g_lane\\\[$lane\\\].u_lane.u_sorter.entry_*"]
  row "lane $lane sorter loop" -from $sorter -to $sorter
  row "lane $lane sorter entries" -to [get_pins "g_lane\\\[$lane\\\].u_lane.u_sorter.entry_*/D"]
  row "lane $lane option input" -through [get_nets -quiet "g_lane\\\[$lane\\\].u_lane.u_sorter.*_kept"]
}

# flattener: the attribute copy of the enable bit
row "box_enable" -to [pins_of {u_flattener.u_sequencer.box_enable$*/D}]
row "attr_data[0]" -to [pins_of {u_flattener.u_sequencer.attr_data\[0\]$*/D}]
row "upper-box gate" -through [get_nets -quiet u_flattener.u_sequencer.upper_allowed]

# reg_if: read data, the option registers and their synchronizer
foreach bit {0 1 8 9} {
  row "reg_rdata\[$bit\]" -to [pins_of "u_reg_if.reg_rdata\\\[$bit\\\]\$*/D"]
}
foreach inst {spare_reg_if_sdfrbpq_1_0 spare_reg_if_sdfrbpq_1_1 spare_bridge_sdfrbpq_1_0
    spare_bridge_sdfrbpq_1_1 spare_bridge_sdfrbpq_1_2 spare_bridge_sdfrbpq_1_3} {
  row "$inst D" -to [pins_of $inst/D]
}
row "option registers RESET_B" -to [pins_of {spare_reg_if_sdfrbpq_1_0/RESET_B spare_reg_if_sdfrbpq_1_1/RESET_B}]

puts [format "%-40s %-5s %8s %8s" "design" $::env(CORNER) [worst max] [worst min]]

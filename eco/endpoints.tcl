# setup and hold of the endpoints that the A1 changes touch, at one corner
# environment: ODB_FILE, SPEF_FILE, SDC_FILE, LIB_FILES, CORNER

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc worst { delay args } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc row { label args } {
  puts [format "%-44s %-6s %8s %8s" $label $::env(CORNER) [worst max {*}$args] [worst min {*}$args]]
}

puts [format "%-44s %-6s %8s %8s" endpoint corner setup hold]
set lanes 0
while { [llength [get_nets -quiet "g_lane\\\[$lanes\\\].u_lane.u_sorter.insert_enable"]] } {
  set prefix "g_lane\\\[$lanes\\\].u_lane"
  row "lane $lanes insert enable" -through [get_nets $prefix.u_sorter.insert_enable]
  row "lane $lanes sorter entries" -to [get_pins $prefix.u_sorter.entry_*/D]
  set sorter [get_cells $prefix.u_sorter.entry_*]
  row "lane $lanes sorter loop" -from $sorter -to $sorter
  row "lane $lanes head_valid" -through [get_nets $prefix.u_queue.head_valid]
  incr lanes
}
row "reg_if status_read" -through [get_nets u_reg_if.status_read]
row "reg_if read_strobe" -through [get_nets u_reg_if.read_strobe]
row "reg_if reg_rdata\[5\]" -to [get_pins {u_reg_if.reg_rdata\[5\]$*/D}]

# spare flops: the clock arrival, and the data pin once it is used
set spares {}
foreach cell [get_cells spare_*_sdfrbpq_*] {
  lappend spares [get_full_name $cell]
}
foreach inst [lsort $spares] {
  if { ![regexp {^spare_(lane\d|bridge|reg_if)_} $inst] } {
    continue
  }
  set clock_pin [get_pins $inst/CLK]
  set arrival [get_property $clock_pin arrival_max_rise]
  set early [get_property $clock_pin arrival_min_rise]
  puts [format "%-44s %-6s %8s %8s   clock %.3f to %.3f ns" "$inst D" $::env(CORNER) \
    [worst max -to [get_pins $inst/D]] [worst min -to [get_pins $inst/D]] $early $arrival]
}

# whole design, for comparison with sign-off
puts [format "%-44s %-6s %8s %8s" "design" $::env(CORNER) [worst max] [worst min]]

# Measurements of a run record, sourced by flow/period_study.tcl at the end of its session, so
# that the classes, the endpoint slacks and the path split are those of its summary.

proc short_name { name } {
  regsub {\$.*$} $name {} name
  return $name
}

# instances along a reported path, from its start pin to its end pin, with their cells
proc path_instances { text startpoint } {
  set instances {}
  set inside 0
  foreach line [split $text \n] {
    if { [string match "*data arrival time*" $line] } {
      break
    }
    if { ![regexp {\s[\^v]\s+(\S+)\s+\(([^)]*)\)\s*$} $line -> pin cell] } {
      continue
    }
    if { $pin == $startpoint } {
      set inside 1
    }
    if { !$inside } {
      continue
    }
    set slash [string last / $pin]
    set instance [expr { $slash < 0 ? $pin : [string range $pin 0 [expr { $slash - 1 }]] }]
    if { [llength $instances] == 0 || [lindex $instances end 0] != $instance } {
      lappend instances [list $instance [string map {sg13g2_ {}} $cell]]
    }
  }
  if { [llength $instances] < 2 } {
    utl::error FLW 1121 "cannot read the instances of the path from $startpoint"
  }
  return $instances
}

# The start and end registers under their common hierarchy, with the instances of the RTL
# hierarchy between them by name and every other cell counted.
proc stage_text { instances } {
  set first [split [short_name [lindex $instances 0 0]] .]
  set last [split [short_name [lindex $instances end 0]] .]
  set common {}
  foreach a [lrange $first 0 end-1] b [lrange $last 0 end-1] {
    if { $a != $b || $a == "" } {
      break
    }
    lappend common $a
  }
  set cut [llength $common]
  set words [list [join [lrange $first $cut end] .]]
  set count 0
  foreach entry [lrange $instances 1 end-1] {
    lassign $entry instance cell
    if { [string first . $instance] < 0 } {
      incr count
      continue
    }
    if { $count } {
      lappend words "$count cells"
      set count 0
    }
    set parts [split [short_name $instance] .]
    if { [lrange $parts 0 [expr { $cut - 1 }]] == $common } {
      set parts [lrange $parts $cut end]
    }
    lappend words "[join $parts .] ($cell)"
  }
  if { $count } {
    lappend words "$count cells"
  }
  lappend words [join [lrange $last $cut end] .]
  set text [join $words " -> "]
  if { $cut } {
    set text "[join $common .]: $text"
  }
  return $text
}

proc read_path_report {} {
  set file [open $::report_dir/path.rpt]
  set text [read $file]
  close $file
  return $text
}

proc number { value } {
  return [format %.4f $value]
}

# failing classes, three worst endpoints each
set table [open $report_dir/record_paths.tsv w]
puts $table [join {class rank slack_ns launch_ns cells cell_ns wire_ns capture_ns uncertainty_ns crpr_ns check_ns \
  largest_ns largest startpoint endpoint stages} \t]
foreach class $class_order {
  if { ![dict exists $classes $class] || [dict get $classes $class failing] == 0 } {
    continue
  }
  set rank 0
  foreach path [dict get $classes $class worst_paths] {
    lassign $path slack startpoint endpoint is_port
    set parts [report_path $startpoint $endpoint $is_port]
    lassign $parts path_slack launch cell_count cells wires capture uncertainty crpr check_time largest
    if { abs($path_slack - $slack) > 1e-4 } {
      utl::error FLW 1122 "the report of the path to $endpoint gives $path_slack, not $slack"
    }
    set instances [path_instances [read_path_report] $startpoint]
    if { [llength $instances] - 1 != $cell_count } {
      utl::error FLW 1123 "the path to $endpoint has [expr { [llength $instances] - 1 }] instances after its start,\
        but $cell_count cells"
    }
    puts $table [join [list $class [incr rank] {*}[lmap value [list $slack $launch] { number $value }] $cell_count \
      {*}[lmap value [list $cells $wires $capture $uncertainty $crpr $check_time [lindex $largest 0]] { number $value }] \
      [lindex $largest 1] $startpoint $endpoint [stage_text $instances]] \t]
  }
}
close $table

if { $::env(CHECK) == "setup" } {

  # Every path into the sorters' entry registers passes their insert enable, which loads them
  # all. The loop starts in the sorter, the insert from the queue head anywhere else.
  set registers [all_registers]
  set table [open $report_dir/insert_enable.tsv w]
  puts $table [join {lane endpoint loop_slack_ns loop_startpoint head_slack_ns head_startpoint} \t]
  set lanes 0
  for { set lane 0 } { $lane < 16 } { incr lane } {
    set sorter [get_cells -quiet "g_lane\[$lane\].u_lane.u_sorter.entry_*"]
    if { [llength $sorter] == 0 } {
      continue
    }
    incr lanes
    set inside [dict create]
    foreach cell $sorter {
      dict set inside [get_full_name $cell] 1
    }
    set others [lmap cell $registers { if { [dict exists $inside [get_full_name $cell]] } continue; set cell }]
    set data_pins [lmap cell $sorter { get_pins [get_full_name $cell]/D }]
    set found {}
    foreach { kind from } [list loop $sorter head $others] {
      foreach end [find_timing_paths -path_delay max -from $from -to $data_pins -group_path_count 10000000 \
          -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        dict set found $endpoint $kind [list [get_property $end slack] [get_full_name [get_property $end startpoint]]]
      }
    }
    if { [dict size $found] != [llength $data_pins] } {
      utl::error FLW 1124 "lane $lane: [dict size $found] of [llength $data_pins] sorter entry inputs have a timed path"
    }
    foreach endpoint [lsort -dictionary [dict keys $found]] {
      set row [list $lane $endpoint]
      foreach kind {loop head} {
        if { [dict exists $found $endpoint $kind] } {
          lassign [dict get $found $endpoint $kind] slack startpoint
          lappend row [number $slack] $startpoint
        } else {
          lappend row - -
        }
      }
      puts $table [join $row \t]
    }
  }
  close $table
  if { $lanes == 0 } {
    utl::error FLW 1125 "no sorter entry registers found"
  }

  # register bridge crossings against their bounds, arrival from the launch clock pin to the
  # capture data pin with the setup time
  set crossings {
    request      {u_reg_if.bridge_req$*}
                 {u_reg_bridge_core.u_req_sync.stage1$*}
    access       {u_reg_if.bridge_write$* u_reg_if.bridge_addr[*]* u_reg_if.bridge_wdata[*]*}
                 {u_reg_bridge_core.access_write$* u_reg_bridge_core.access_addr[*]* u_reg_bridge_core.access_wdata[*]*}
    acknowledge  {u_reg_bridge_core.ack$*}
                 {u_reg_if.u_bridge_ack_sync.stage1$*}
    read_data    {u_reg_bridge_core.rdata[*]*}
                 {u_reg_if.reg_rdata[*]*}
  }
  set table [open $report_dir/bridge.tsv w]
  puts $table [join {crossing bound_ns arrival_ns setup_ns arrival_setup_ns launch_ns capture_ns slack_ns startpoint \
    endpoint} \t]
  foreach { crossing sources targets } $crossings {
    set from [get_cells -quiet $sources]
    set to [get_cells -quiet $targets]
    if { [llength $from] == 0 || [llength $to] == 0 } {
      utl::error FLW 1126 "$crossing: no registers match $sources or $targets"
    }
    set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 10000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      utl::error FLW 1127 "$crossing: no timed path"
    }
    set paths [lmap end $ends {
      if { ![$end is_path_delay] } {
        utl::error FLW 1128 "$crossing: the path to [get_full_name [get_property $end endpoint]] has no set_max_delay"
      }
      list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
    }]
    foreach path $paths {
      lassign $path slack startpoint endpoint
      lassign [report_path $startpoint $endpoint 0] path_slack launch cell_count cells wires capture uncertainty crpr check_time
      set bound {}
      foreach line [split [read_path_report] \n] {
        if { [regexp {^\s*(\S+)\s+\S+\s+max_delay\s*$} $line -> bound] } {
          break
        }
      }
      if { ![string is double -strict $bound] } {
        utl::error FLW 1129 "$crossing: no max_delay line in the report of the path to $endpoint"
      }
      set arrival [expr { $cells + $wires }]
      set computed [expr { $bound + $capture + $uncertainty + $crpr + $check_time - $launch - $arrival }]
      if { abs($computed - $slack) > 1e-4 || abs($path_slack - $slack) > 1e-4 } {
        utl::error FLW 1130 "$crossing: the path to $endpoint adds up to $computed, not $slack"
      }
      puts $table [join [list $crossing {*}[lmap value [list $bound $arrival [expr { -$check_time }] \
        [expr { $arrival - $check_time }] $launch $capture $slack] { number $value }] $startpoint $endpoint] \t]
    }
  }
  close $table

  # clock arrivals at the two ends of each synchronized crossing
  set table [open $report_dir/bridge_clocks.tsv w]
  puts $table [join {register clock arrival_ns} \t]
  foreach pattern {u_reg_if.bridge_req$* u_reg_if.u_bridge_ack_sync.stage1$* u_reg_bridge_core.u_req_sync.stage1$*
      u_reg_bridge_core.ack$*} {
    set cell [get_cells -quiet $pattern]
    if { [llength $cell] != 1 } {
      utl::error FLW 1131 "[llength $cell] registers match $pattern"
    }
    set pin [get_pins [get_full_name $cell]/CLK]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    set arrival [get_property $pin arrival_max_rise]
    if { [llength $clocks] != 1 || ![string is double -strict $arrival] } {
      utl::error FLW 1132 "no single clock arrival at [get_full_name $pin]"
    }
    puts $table [join [list [short_name [get_full_name $cell]] $clocks [number $arrival]] \t]
  }
  close $table

  # chord banks: clock at the macro and at its capture registers, and the read capture slack
  set reads {}
  dict for { endpoint slack } $own {
    if { [regexp {^(g_lane\[\d+\]\.u_lane\.g_bank\[\d+\]\.u_bank)\.q\[\d+\][^/]*/D$} $endpoint -> bank] } {
      if { ![dict exists $reads $bank] || $slack < [lindex [dict get $reads $bank] 0] } {
        dict set reads $bank [list $slack $endpoint]
      }
    }
  }
  set macros [lsort -dictionary [lmap cell [get_cells -quiet {g_lane[*].u_lane.g_bank[*].u_bank.u_macro}] {
    get_full_name $cell
  }]]
  if { [llength $macros] == 0 } {
    utl::error FLW 1133 "no chord bank macros found"
  }
  set table [open $report_dir/chord_banks.tsv w]
  puts $table [join {bank macro_clock_ns captures capture_mean_ns capture_min_ns capture_max_ns lead_ns read_slack_ns \
    worst_endpoint} \t]
  foreach macro $macros {
    set bank [string range $macro 0 end-[string length .u_macro]]
    set macro_clock [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    set captures [get_cells -quiet "$bank.q\[*\]*"]
    set arrivals [lmap cell $captures { get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise }]
    if { ![string is double -strict $macro_clock] || [llength $arrivals] == 0 || ![dict exists $reads $bank] } {
      utl::error FLW 1134 "$bank: no clock arrival at the macro, no capture registers or no read capture endpoint"
    }
    foreach arrival $arrivals {
      if { ![string is double -strict $arrival] } {
        utl::error FLW 1135 "$bank: a capture register has no clock arrival"
      }
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    lassign [dict get $reads $bank] read_slack worst
    puts $table [join [list $bank [number $macro_clock] [llength $arrivals] \
      {*}[lmap value [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr { $mean - $macro_clock }] $read_slack] { number $value }] $worst] \t]
  }
  close $table
}

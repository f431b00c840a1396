foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# The parasitics are read before the constraints, so that the port budgets find each
# register's arrival on the built tree, and again after them, since a later set_load reaches
# no net until they are read once more. Sign-off reads them the same way.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

set check $::env(CHECK)
switch $check {
  setup { set delay max }
  hold { set delay min }
  default { utl::error FLW 1101 "CHECK is setup or hold, not $check" }
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# endpoint classes, first match wins: class, endpoint pattern, startpoint pattern
set class_rules {
  {sorter compare-and-shift loop}       {^g_lane\[\d\]\.u_lane\.u_sorter\.}                    {\.u_sorter\.}
  {sorter insert from the queue head}   {^g_lane\[\d\]\.u_lane\.u_sorter\.}                    {}
  {chord bank read capture}             {^g_lane\[\d\]\.u_lane\.g_bank\[\d\]\.u_bank\.q\[}       {}
  {chord bank address and data}         {^g_lane\[\d\]\.u_lane\.g_bank\[\d\]\.u_bank\.u_macro/} {}
  {crossing units}                      {^g_lane\[\d\]\.u_lane\.g_cross\[\d\]\.u_cross\.}       {}
  {crossing queue}                      {^g_lane\[\d\]\.u_lane\.u_queue\.}                     {}
  {span former and span buffer writes}  {^g_lane\[\d\]\.(u_lane\.u_spans\.|u_span_buffer\.)}   {}
  {lane control}                        {^g_lane\[\d\]\.u_lane\.}                              {}
  {flattener}                           {^u_flattener\.}                                       {}
  {line control}                        {^u_line_ctl_(core|pix)\.}                             {}
  {renderer}                            {^u_renderer\.}                                        {}
  {register interface and bridge}       {^u_reg_(if|bridge_core)\.}                            {}
  {event sources and synchronizers}     {^u_[a-z_]+_(src|reset|sync)\.}                        {}
  {spare cells}                         {^spare_}                                              {}
}

# Clock gate enables, crossing bounds, reset recovery and output ports go by their check
# before any unit. Whatever else matches no rule is put under its top instance, so that a new
# class shows.
proc endpoint_class { endpoint startpoint group } {
  if { [regexp {_gate\.u_cell/GATE$} $endpoint] } {
    return "clock gate enables"
  }
  if { $group == "path delay" } {
    return "clock-domain crossing bounds"
  }
  if { $group == "asynchronous" } {
    return "reset recovery and removal"
  }
  if { [string first / $endpoint] < 0 } {
    return "output ports"
  }
  foreach { class endpoint_pattern startpoint_pattern } $::class_rules {
    if { [regexp $endpoint_pattern $endpoint] && [regexp $startpoint_pattern $startpoint] } {
      return $class
    }
  }
  return "other: [lindex [split $endpoint ./] 0]"
}

# path groups as the timer forms them
proc check_group { end } {
  if { [$end check_role] in {recovery removal} } {
    return asynchronous
  }
  if { [$end is_path_delay] } {
    return "path delay"
  }
  if { [$end is_gated_clock] } {
    return "gated clock"
  }
  return [get_full_name [get_property $end endpoint_clock]]
}

proc tally { table_name key slack lane path } {
  upvar #0 $table_name totals
  if { ![dict exists $totals $key] } {
    dict set totals $key [dict create endpoints 0 failing 0 worst $slack tns 0.0 lanes {} worst_paths {}]
  }
  dict with totals $key {
    incr endpoints
    set worst [expr { min($worst, $slack) }]
    if { $slack < 0 } {
      incr failing
      set tns [expr { $tns + $slack }]
      dict incr lanes $lane
    }
    if { [llength $worst_paths] < 3 } {
      lappend worst_paths $path
    }
  }
}

# Every endpoint with its worst path. The timer may drop these path objects at its next
# search, so only names and numbers are kept.
set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
  -sort_by_slack]
if { [llength $ends] == 0 } {
  utl::error FLW 1102 "no timed endpoints"
}
set table [open $report_dir/endpoints.tsv w]
puts $table "slack_ns\tgroup\tclass\tlane\tendpoint\tstartpoint"
set groups {}
set classes {}
set own {}
foreach end $ends {
  set slack [get_property $end slack]
  set group [check_group $end]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  set class [endpoint_class $endpoint $startpoint $group]
  set lane [expr { [regexp {^g_lane\[(\d)\]} $endpoint -> lane] ? $lane : "-" }]
  puts $table [format "%.4f\t%s\t%s\t%s\t%s\t%s" $slack $group $class $lane $endpoint $startpoint]
  set path [list $slack $startpoint $endpoint [get_property [get_property $end startpoint] is_port]]
  tally groups $group $slack $lane $path
  tally classes $class $slack $lane $path
  if { ![dict exists $own $endpoint] || $slack < [dict get $own $endpoint] } {
    dict set own $endpoint $slack
  }
}
close $table
unset ends

set summary [open $report_dir/summary.txt w]
puts $summary "== $check, corner $::env(CORNER), constraints $::env(SDC_FILE)"
puts $summary [format "%-14s %9s %8s %10s %12s" group endpoints failing "wns ns" "tns ns"]
foreach group [lsort [dict keys $groups]] {
  dict with groups $group {
    puts $summary [format "%-14s %9d %8d %10.4f %12.4f" [string map {" " _} $group] $endpoints $failing $worst $tns]
  }
}

puts $summary ""
puts $summary [format "%-38s %9s %8s %10s %12s  %s" class endpoints failing "worst ns" "tns ns" "failing by lane"]
set class_order [concat [lmap { class endpoint_pattern startpoint_pattern } $class_rules { set class }] \
  {{clock gate enables} {clock-domain crossing bounds} {reset recovery and removal} {output ports}}]
foreach class [lsort [dict keys $classes]] {
  if { $class ni $class_order } {
    lappend class_order $class
  }
}
foreach class $class_order {
  if { ![dict exists $classes $class] } {
    puts $summary [format "%-38s %9d %8s %10s %12s" $class 0 - - -]
    continue
  }
  dict with classes $class {
    set by_lane [join [lmap lane [lsort [dict keys $lanes]] { format "%s:%d" $lane [dict get $lanes $lane] }]]
    puts $summary [format "%-38s %9d %8d %10.4f %12.4f  %s" $class $endpoints $failing $worst $tns $by_lane]
  }
}

# Splits a path of report_checks into the launch clock, cell and wire delays, the capture
# clock and the terms of the required time. A pin's delay counts as a wire at an input and as
# a cell at an output; the start port counts as its driving cell. Lines are "numbers
# description", with delay and time the last two numbers.
proc stages { text startpoint endpoint } {
  set part arrival
  set edge {}
  set previous_time 0.0
  set launch {}
  set cell_count 0
  set cells 0.0
  set wires 0.0
  set largest {0.0 -}
  set capture_edge {}
  set capture 0.0
  set terms {uncertainty 0.0 crpr 0.0 check 0.0}
  set arrival {}
  set required {}
  set slack {}
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    set numbers {}
    while { [llength $words] && [string is double -strict [lindex $words 0]] } {
      lappend numbers [lindex $words 0]
      set words [lrange $words 1 end]
    }
    if { [llength $numbers] == 0 } {
      continue
    }
    set time [lindex $numbers end]
    set step [expr { [llength $numbers] > 1 ? [lindex $numbers end-1] : 0.0 }]
    set description [join $words]
    if { [lindex $words 0] in {^ v} } {
      set pin [lindex $words 1]
      set cell [string trim [lindex $words 2] ()]
      if { $part == "arrival" } {
        if { $pin == $startpoint } {
          set launch [expr { $previous_time - ($edge == "" ? 0.0 : $edge) }]
          set kind cell
        } elseif { $launch == "" } {
          set kind clock
        } elseif { $pin == $endpoint && [string first / $pin] < 0 } {
          set kind wire
        } else {
          set kind [expr { [get_property [get_pins $pin] direction] == "input" ? "wire" : "cell" }]
        }
        if { $kind == "cell" } {
          incr cell_count
          set cells [expr { $cells + $step }]
          if { $step > [lindex $largest 0] } {
            set largest [list $step "$pin ($cell)"]
          }
        } elseif { $kind == "wire" } {
          set wires [expr { $wires + $step }]
        }
      } else {
        set capture [expr { $time - $capture_edge }]
      }
    } elseif { [regexp {^clock \S+ \((rise|fall) edge\)$} $description] } {
      if { $part == "arrival" } {
        set edge $time
      } else {
        set capture_edge $time
      }
    } elseif { $description in {max_delay min_delay} } {
      set capture_edge $time
    } elseif { $description == "data arrival time" } {
      if { $part == "required" } {
        continue
      }
      set arrival $time
      set part required
    } elseif { $description == "clock uncertainty" } {
      dict set terms uncertainty $step
    } elseif { $description == "clock reconvergence pessimism" } {
      dict set terms crpr $step
    } elseif { $description == "data required time" } {
      if { $required != "" } {
        continue
      }
      set required $time
    } elseif { [string match "slack *" $description] } {
      set slack $time
    } elseif { $part == "required" && $description ni {{clock source latency} {clock network delay (propagated)}} } {
      dict set terms check [expr { [dict get $terms check] + $step }]
    }
    set previous_time $time
  }
  if { $launch == "" || $arrival == "" || $required == "" || $slack == "" } {
    utl::error FLW 1103 "cannot read the path from $startpoint to $endpoint"
  }
  if { abs($launch + $cells + $wires - $arrival) > 1e-4 } {
    utl::error FLW 1104 "stages of the path to $endpoint add up to [expr { $launch + $cells + $wires }], not $arrival"
  }
  return [list $slack $launch $cell_count $cells $wires $capture {*}[dict values $terms] $largest]
}

proc report_path { startpoint endpoint is_port } {
  global delay report_dir
  set start [expr { $is_port ? [list -from [get_ports $startpoint]] : [list -through [get_pins $startpoint]] }]
  set to [expr { [string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint] }]
  report_checks -path_delay $delay {*}$start -to $to -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 6 -no_line_splits > $report_dir/path.rpt
  set file [open $report_dir/path.rpt]
  set text [read $file]
  close $file
  set file [open $report_dir/paths.rpt a]
  puts $file $text
  close $file
  return [stages $text $startpoint $endpoint]
}

close [open $report_dir/paths.rpt w]
set row "%-38s %8.4f %7.3f %6d %7.3f %6.3f %7.3f %6.3f %6.3f %7.3f  %.3f %s"
puts $summary ""
puts $summary "== three worst endpoints of each class, ns"
puts $summary [format "%-38s %8s %7s %6s %7s %6s %7s %6s %6s %7s  %s" class slack launch cells \
  "cell" wire capture uncert crpr check largest]
foreach class $class_order {
  if { ![dict exists $classes $class] } {
    continue
  }
  foreach path [dict get $classes $class worst_paths] {
    lassign $path slack startpoint endpoint is_port
    set parts [report_path $startpoint $endpoint $is_port]
    if { abs([lindex $parts 0] - $slack) > 1e-4 } {
      utl::error FLW 1105 "the report of the path to $endpoint gives [lindex $parts 0], not $slack"
    }
    puts $summary [format $row $class {*}[lrange $parts 0 end-1] {*}[lindex $parts end]]
    puts $summary [format "%-38s %s" "" "$startpoint to $endpoint"]
  }
}

# the sorter loop, as the flow's report measures it
if { $check == "setup" } {
  set sorter [get_cells -quiet {*.u_sorter.entry_*}]
  if { [llength $sorter] == 0 } {
    utl::error FLW 1106 "no sorter registers found"
  }
  set loop [lindex [find_timing_paths -path_delay max -from $sorter -to $sorter -sort_by_slack] 0]
  if { $loop == "" } {
    utl::error FLW 1107 "no timed path through the sorter loop"
  }
  set startpoint [get_full_name [get_property $loop startpoint]]
  set endpoint [get_full_name [get_property $loop endpoint]]
  puts $summary ""
  set parts [report_path $startpoint $endpoint 0]
  puts $summary [format $row "sorter loop" {*}[lrange $parts 0 end-1] {*}[lindex $parts end]]
  puts $summary [format "%-38s %s" "" "$startpoint to $endpoint"]
}

# Each endpoint against the sign-off's own slack of the same layout and period. An endpoint
# that either side lacks fails the comparison.
if { [info exists ::env(SIGNOFF_FACTS)] && $::env(SIGNOFF_FACTS) != "" } {
  set reference {}
  set facts [open $::env(SIGNOFF_FACTS)]
  while { [gets $facts line] >= 0 } {
    set fields [split $line \t]
    if { [lindex $fields 0] != "slack" || [lindex $fields 1] != $delay } {
      continue
    }
    lassign [lrange $fields 4 5] slack endpoint
    if { ![dict exists $reference $endpoint] || $slack < [dict get $reference $endpoint] } {
      dict set reference $endpoint $slack
    }
  }
  close $facts
  set missing [llength [lmap endpoint [dict keys $reference] { if { [dict exists $own $endpoint] } continue; set endpoint }]]
  set extra [llength [lmap endpoint [dict keys $own] { if { [dict exists $reference $endpoint] } continue; set endpoint }]]
  set differences [open $report_dir/against_signoff.tsv w]
  puts $differences "difference_ns\tslack_ns\tsignoff_slack_ns\tendpoint"
  set largest {0.0 -}
  set within 0
  dict for { endpoint slack } $own {
    if { ![dict exists $reference $endpoint] } {
      continue
    }
    set difference [expr { $slack - [dict get $reference $endpoint] }]
    puts $differences [format "%+.6f\t%.6f\t%.6f\t%s" $difference $slack [dict get $reference $endpoint] $endpoint]
    if { abs($difference) <= 0.002 } {
      incr within
    }
    if { abs($difference) > abs([lindex $largest 0]) } {
      set largest [list $difference $endpoint]
    }
  }
  close $differences
  puts $summary ""
  puts $summary [format "against sign-off: %d endpoints there, %d here, %d missing here, %d extra, %d within 2 ps,\
    largest difference %+.4f ns at %s" [dict size $reference] [dict size $own] $missing $extra $within {*}$largest]
  if { $missing || $extra } {
    utl::error FLW 1108 "$missing sign-off endpoints missing here, $extra not in the sign-off"
  }
}

# further measurements of a run record, in the same session
if { [info exists ::env(STUDY_EXTRA)] && $::env(STUDY_EXTRA) != "" } {
  source $::env(STUDY_EXTRA)
}

file delete $report_dir/path.rpt
puts $summary "== end"
close $summary

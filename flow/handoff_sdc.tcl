define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
foreach corner $::env(CORNERS) {
  if { [info exists ::env(SPEF_FILE_$corner)] } {
    read_spef -corner $corner $::env(SPEF_FILE_$corner)
  }
}

# Constraints as the timer is given them, keyed by port, clock or path, so that the mode's
# own files and the written copy compare however each groups them. An exception gets a key
# for each of its from, through and to combinations.
set ::keys {clocks {} exceptions {} port_delays {}}
set ::commands {clocks 0 exceptions 0 port_delays 0}
set ::valued {-clock -reference_pin -from -to -through -rise_from -fall_from -rise_to -fall_to
  -rise_through -fall_through -group -name}

proc names { objects } {
  set found {}
  foreach object [concat {*}$objects] {
    if { [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $object] } {
      set object [get_full_name $object]
    }
    lappend found $object
  }
  return [lsort -unique $found]
}

proc number { value } {
  if { [string is double -strict $value] } {
    return [format %.4f $value]
  }
  return $value
}

proc note { kind key } {
  dict set ::keys $kind $key 1
}

proc combinations { options } {
  set result [list {}]
  foreach { option objects } $options {
    set next {}
    foreach partial $result {
      foreach object $objects {
        lappend next [concat $partial [list $option $object]]
      }
    }
    set result $next
  }
  return $result
}

proc take { words operation } {
  set command [lindex $words 0]
  set flags {}
  set options {}
  set values {}
  set rest [lrange $words 1 end]
  while { [llength $rest] } {
    set rest [lassign $rest word]
    if { $word == "-comment" } {
      set rest [lrange $rest 1 end]
    } elseif { $word in $::valued } {
      set rest [lassign $rest value]
      lappend options $word [names $value]
    } elseif { [regexp {^-[a-z_]+$} $word] } {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  set flags [lsort $flags]
  set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
  set sides [lsearch -all -inline -regexp $flags {^-(min|max|setup|hold)$}]
  switch $command {
    set_input_delay -
    set_output_delay {
      dict incr ::commands port_delays
      lassign $values delay objects
      set clock [expr { [dict exists $options -clock] ? [dict get $options -clock] : "" }]
      set reference [expr { [dict exists $options -reference_pin] ? [dict get $options -reference_pin] : "" }]
      set clock_edge [expr { "-clock_fall" in $flags ? "fall" : "rise" }]
      foreach port [names $objects] {
        foreach edge [expr { [llength $edges] ? $edges : {-rise -fall} }] {
          foreach side [expr { [llength $sides] ? $sides : {-min -max} }] {
            note port_delays [list $command $port $clock $clock_edge $edge $side [number $delay] $reference]
          }
        }
      }
    }
    set_clock_uncertainty {
      dict incr ::commands clocks
      lassign $values amount objects
      foreach clock [names $objects] {
        foreach side [expr { [llength $sides] ? $sides : {-setup -hold} }] {
          note clocks [list $command $clock $side [number $amount]]
        }
      }
    }
    set_case_analysis {
      dict incr ::commands exceptions
      lassign $values value objects
      foreach object [names $objects] {
        note exceptions [list $command $object $value]
      }
    }
    set_false_path -
    set_multicycle_path -
    set_max_delay -
    set_min_delay {
      dict incr ::commands exceptions
      foreach path [combinations $options] {
        note exceptions [list $command $flags $path [lmap value $values { number $value }]]
      }
    }
    default {
      dict incr ::commands exceptions
      note exceptions [list $command $flags $options [names [lindex $values end]]]
    }
  }
}

foreach command {set_input_delay set_output_delay set_clock_uncertainty set_case_analysis
  set_disable_timing set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  trace add execution $command enter take
}

# the mode's files count port delays from the built trees' mean arrival
if { [info exists ::env(SDC_OUT)] } {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

foreach clock [all_clocks] {
  dict incr ::commands clocks
  note clocks [list [get_name $clock] [number [get_property $clock period]] \
    [lmap edge [$clock waveform] { number [expr { $edge * 1e9 }] }] \
    [names [$clock sources]] [$clock is_propagated] [$clock is_generated]]
}
set counts {}
dict for { kind found } $::keys {
  dict set counts $kind [list [dict get $::commands $kind] [lsort [dict keys $found]]]
}

if { [info exists ::env(SDC_OUT)] } {
  write_sdc $::env(SDC_OUT)

  # The driving cells name the library of the first corner. Without the name the cell is
  # taken from whichever corner the reader loads.
  set stream [open $::env(SDC_OUT)]
  set text [read $stream]
  close $stream
  set drivers [regexp -all -line {^set_driving_cell } $text]
  set named [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
  if { $named != $drivers } {
    utl::error FLW 974 "$named of $drivers driving cells name a library in the form expected"
  }
  set stream [open $::env(SDC_OUT) w]
  puts -nonewline $stream $text
  close $stream

  set stream [open $::env(COUNT_FILE) w]
  puts $stream $counts
  close $stream
  dict for { kind count } $counts {
    lassign $count number found
    utl::info FLW 975 [format "%-12s %6d commands, %6d keys" $kind $number [llength $found]]
  }
} else {
  # the written file stands alone
  set stream [open $::env(SDC_FILE)]
  set text [read $stream]
  close $stream
  foreach line [split $text \n] {
    if { [regexp {^\s*#} $line] } {
      continue
    }
    if { [regexp {^\s*source\s} $line] } {
      utl::error FLW 976 "$::env(SDC_FILE) sources a file: $line"
    }
    foreach word {sdc_folder /opt/signoff at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built} {
      if { [string first $word $line] >= 0 } {
        utl::error FLW 976 "$::env(SDC_FILE) still uses $word: $line"
      }
    }
  }

  set stream [open $::env(SOURCE_COUNTS)]
  set source [read $stream]
  close $stream
  set failed 0
  utl::info FLW 977 "             commands: mode's files, read back; keys: mode's files, read back"
  dict for { kind count } $counts {
    lassign [dict get $source $kind] commands expected
    utl::info FLW 977 [format "%-12s %6d %6d %8d %8d" $kind $commands [lindex $count 0] \
      [llength $expected] [llength [lindex $count 1]]]
    set missing {}
    foreach key $expected {
      if { [dict exists $::keys $kind $key] } {
        dict unset ::keys $kind $key
      } else {
        lappend missing $key
      }
    }
    set extra [dict keys [dict get $::keys $kind]]
    foreach key [lrange $missing 0 4] {
      utl::warn FLW 978 "$kind lost: $key"
    }
    foreach key [lrange $extra 0 4] {
      utl::warn FLW 978 "$kind added: $key"
    }
    if { [llength $missing] || [llength $extra] } {
      set failed 1
    }
  }
  if { $failed } {
    utl::error FLW 979 "$::env(SDC_FILE) differs from the mode's constraints"
  }
}

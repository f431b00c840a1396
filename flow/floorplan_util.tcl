set ::desc_master  RM_IHPSG13_1P_256x48_c2_bm_bist
set ::chord_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::span_master  RM_IHPSG13_2P_256x32_c2_bm_bist

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

proc lane_of { name } {
  if { [regexp {g_lane\[([0-9]+)\]} $name -> lane] } {
    return $lane
  }
  return -1
}

proc dbu { microns } {
  set block [ord::get_db_block]
  return [expr { round($microns * [$block getDbUnitsPerMicron]) }]
}

proc microns { value } {
  set block [ord::get_db_block]
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

# macros of one master, sorted by name, so bank 0 of a lane comes before bank 1
proc macros_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend found [list [plain_name $inst] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc lane_macros { master lane } {
  set found {}
  foreach inst [macros_of $master] {
    if { [lane_of [plain_name $inst]] == $lane } {
      lappend found $inst
    }
  }
  return $found
}

proc lane_count { } {
  set lanes 0
  foreach inst [macros_of $::span_master] {
    set lanes [expr { max($lanes, [lane_of [plain_name $inst]] + 1) }]
  }
  return $lanes
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc row_height { } {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
}

proc site_width { } {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

proc snap_up { offset pitch } {
  return [expr { int(ceil(double($offset) / $pitch)) * $pitch }]
}

proc snap_down { offset pitch } {
  return [expr { int(floor(double($offset) / $pitch)) * $pitch }]
}

# macro plan, lower-left corners in dbu
# lane bands are stacked from the south edge of the west column, each with bank 1 mirrored
# below its channel and bank 0 above it. A strip of WEST_CHANNEL stays free west of the banks.
# The span buffers take the upper row of each band in the middle column, and the descriptor
# sits at the north edge above them.
proc macro_plan { } {
  lassign [core_box] x0 y0 x1 y1
  set row [row_height]
  set site [site_width]
  set db [ord::get_db]
  set chord [$db findMaster $::chord_master]
  set span [$db findMaster $::span_master]
  set desc [$db findMaster $::desc_master]

  set bank_width [$chord getWidth]
  set bank_height [$chord getHeight]
  set bank_a_offset [snap_up [expr { $bank_height + [dbu $::env(LANE_CHANNEL)] }] $row]
  set band_pitch [snap_up [expr { $bank_a_offset + $bank_height + [dbu $::env(BACK_KEEPOUT)] }] $row]
  set span_offset [snap_down [expr { $bank_a_offset + $bank_height - [$span getHeight] }] $row]
  set west_x [expr { $x0 + [snap_up [dbu $::env(WEST_CHANNEL)] $site] }]
  set middle_x [expr { $west_x + [snap_up [expr { $bank_width + [dbu $::env(BUS_CHANNEL)] }] $site] }]

  set plan {}
  for { set lane 0 } { $lane < [lane_count] } { incr lane } {
    set band_y [expr { $y0 + $lane * $band_pitch }]
    set banks [lane_macros $::chord_master $lane]
    if { [llength $banks] != 2 } {
      utl::error FLW 901 "lane $lane has [llength $banks] chord banks, expected 2"
    }
    lappend plan [list [lindex $banks 0] $west_x [expr { $band_y + $bank_a_offset }] R0]
    lappend plan [list [lindex $banks 1] $west_x $band_y MX]
    set spans [lane_macros $::span_master $lane]
    if { [llength $spans] != 1 } {
      utl::error FLW 902 "lane $lane has [llength $spans] span buffers, expected 1"
    }
    lappend plan [list [lindex $spans 0] $middle_x [expr { $band_y + $span_offset }] R0]
  }

  set descs [macros_of $::desc_master]
  if { [llength $descs] != 1 } {
    utl::error FLW 903 "found [llength $descs] descriptor srams, expected 1"
  }
  set desc_y [expr { $y0 + [snap_down [expr { $y1 - $y0 - [$desc getHeight] }] $row] }]

  # the derivative keeps the descriptor at the north end of the east column, since four bands
  # leave too short a strip above the span buffers
  if { [info exists ::env(DESC_COLUMN)] && $::env(DESC_COLUMN) == "east" } {
    set desc_x [expr { $middle_x + [snap_up [expr { [$span getWidth] + [dbu $::env(DESC_GAP)] }] $site] }]
    lappend plan [list [lindex $descs 0] $desc_x $desc_y R0]
    if { $desc_x + [$desc getWidth] > $x1 } {
      utl::error FLW 905 "core too narrow: descriptor ends at [microns [expr { $desc_x + [$desc getWidth] }]] um"
    }
    return $plan
  }
  lappend plan [list [lindex $descs 0] $middle_x $desc_y R0]

  set top_span [expr { $y0 + ([lane_count] - 1) * $band_pitch + $span_offset + [$span getHeight] }]
  if { $top_span + 2 * [dbu $::env(MACRO_KEEPOUT)] > $desc_y } {
    utl::error FLW 904 "core too short: last span buffer ends at [microns $top_span] um,\
      descriptor starts at [microns $desc_y] um"
  }
  return $plan
}

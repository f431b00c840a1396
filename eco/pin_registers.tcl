# metal-only change on a final database: the vid_frame and vid_line_start pin registers leave the
# clk_pix reset, so that they sample their pins on every edge as the line control's RTL does
# environment: START_ODB, OUT_DIR, DESIGN_NAME, SDC_FILE, LIB_FILES, PLATFORM_DIR, PROJECT_DIR, and
# EDIT_ONLY=1 for the netlist edit alone on an unrouted database, written as DEF and Verilog, which
# may also start from a synthesized netlist (START_VERILOG with LEF_FILES)

set eco_dir [file dirname [info script]]
source $eco_dir/eco_util.tcl
set out $::env(OUT_DIR)
set design $::env(DESIGN_NAME)
set edit_only [expr { [info exists ::env(EDIT_ONLY)] && $::env(EDIT_ONLY) }]
file mkdir $out

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if { [info exists ::env(START_VERILOG)] } {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(START_VERILOG)
  link_design $design
} else {
  read_db $::env(START_ODB)
}
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# routing set-up of the flow
if { !$edit_only } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(PROJECT_DIR)/flow/fastroute.tcl
  source $::env(PROJECT_DIR)/flow/global_route_layers.tcl

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $out/$design.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl

  global_route -start_incremental
}

proc only_inst { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error ECO 40 "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# tie-high cells of the logic, with their places; spare clusters keep their own
set ties {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_tiehi" || [string match spare_* [$inst getName]] } {
    continue
  }
  set net [[pin_of $inst L_HI] getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  lappend ties [list $net {*}[$inst getLocation]]
}
if { [llength $ties] == 0 } {
  utl::error ECO 41 "no tie-high cell outside the spare clusters"
}

# each register's reset pin moves to the nearest tie-high net with room for one more load.
# The delayed copy keeps the reset, and the register must share it before the edit.
foreach { name copy } { frame_pin frame_last line_start_pin line_start_last } {
  set register [only_inst "u_line_ctl_pix.$name\$*"]
  set reference [only_inst "u_line_ctl_pix.$copy\$*"]
  set reset [net_root [[pin_of $register RESET_B] getNet]]
  if { $reset != [net_root [[pin_of $reference RESET_B] getNet]] || [string match "port *" $reset] } {
    utl::error ECO 42 "[$register getName] is reset from $reset, not from the pixel reset synchronizer"
  }

  lassign [$register getLocation] x y
  set best ""
  foreach tie $ties {
    lassign $tie net tie_x tie_y
    if { [llength [$net getITerms]] - 1 >= 8 } {
      continue
    }
    set distance [expr { abs($tie_x - $x) + abs($tie_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  # before the floorplan splits them, the ties are one net that takes every load
  if { $best == "" && ![$register isPlaced] } {
    set best [lindex $ties 0 0]
    set best_distance 0
  }
  if { $best == "" } {
    utl::error ECO 43 "no tie-high net has room for [$register getName]"
  }
  rewire $register RESET_B $best
  utl::info ECO 44 "[$register getName] leaves reset $reset for [$best getName], [format %.1f [expr { $best_distance / 1000.0 }]] um away"
  log_cell $register
}

if { [llength [$block getInsts]] != $start_cells } {
  utl::error ECO 45 "the edit changed the cell count from $start_cells to [llength [$block getInsts]]"
}

# only the touched nets lose their wires
set touched_names {}
foreach net $::touched_nets {
  lappend touched_names [$net getName]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set names [open $out/touched_nets.txt w]
puts $names [join [lsort $touched_names] \n]
close $names
utl::info ECO 46 "[llength $touched_names] nets to route again"

if { $edit_only } {
  write_def $out/$design.def
  write_verilog $out/$design.v
  exit
}

global_route -end_incremental

# antenna cures by metal bridges alone, so that no diode or repeater is added
detailed_route -bridge_antennas -first_nets $touched_names \
  -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $out/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $out/antennas.rpt]
utl::info ECO 47 "antenna violations after routing: $antennas"

if { [llength [$block getInsts]] != $start_cells } {
  utl::error ECO 48 "routing changed the cell count from $start_cells to [llength [$block getInsts]]"
}

write_db $out/$design.odb
write_def $out/$design.def

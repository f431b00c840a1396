# trough_msk16 revision 2: spare-cell edits and incremental routing on trough_msk16's final database
# environment: START_ODB, FOUND_TCL, OUT_DIR, SDC_FILE, LIB_FILES, PLATFORM_DIR, PROJECT_DIR

source $::env(PROJECT_DIR)/eco/eco_util.tcl
set out $::env(OUT_DIR)
file mkdir $out

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(START_ODB)
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/fastroute.tcl
source $::env(PROJECT_DIR)/flow/global_route_layers.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $out/trough_msk16.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

global_route -start_incremental

source $::env(FOUND_TCL)
source $::env(PROJECT_DIR)/msk16/r2/options.tcl
write_def $out/after_options.def

if { [llength [$block getInsts]] != $start_cells } {
  utl::error ECO 31 "the edits changed the cell count from $start_cells to [llength [$block getInsts]]"
}

set used [open $out/used_cells.txt w]
dict for { name change } $::used_cells {
  puts $used "$name $change"
  log_cell [find_inst $name]
}
close $used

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
utl::info ECO 32 "[llength $touched_names] nets to route again"

if { [info exists ::env(EDIT_ONLY)] && $::env(EDIT_ONLY) } {
  exit
}

global_route -end_incremental

# antenna cures by metal bridges alone, so that no diode or repeater is added
detailed_route -bridge_antennas -first_nets $touched_names \
  -bottom_routing_layer Metal1 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $out/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $out/antennas.rpt]
utl::info ECO 33 "antenna violations after routing: $antennas"

if { [llength [$block getInsts]] != $start_cells } {
  utl::error ECO 34 "routing changed the cell count from $start_cells to [llength [$block getInsts]]"
}

write_db $out/trough_msk16.odb
write_def $out/trough_msk16.def

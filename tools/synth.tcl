set top $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

# libraries and views
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef -library $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# sources
# register arrays such as the span tables stay in flops, since every sram is instantiated
set_memory_limit 16384

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# registers keep their names, so the layout and the checks pair them with the rtl
set_register_policy keep
set_keep_registers

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# nets kept by name for late changes
# only the layout buffers the sorter's insert enable, since a net under dont_touch gets no
# buffers here. Its name then stays on the driver side for a gate to be added by hand. The
# derivative has A1's changes in its RTL and keeps none.
if { $::env(KEEP_INSERT_ENABLE) } {
  set_dont_touch [get_nets {*.u_sorter.insert_enable}]
}

synthesize -effort $::env(SYNTH_EFFORT)

# results
set reports $::env(SYNTH_REPORTS)
write_netlist $::env(SYNTH_NETLIST)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.txt
report_results

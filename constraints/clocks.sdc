set periods {clk_core 7.518 clk_pix 13.468 clk_ctl 20.0}
set setup_uncertainty {clk_core 0.226 clk_pix 0.405 clk_ctl 0.600}

# shift runs every clock at the tester's rate
if {[info exists ::shift_mode] && $::shift_mode} {
  set periods {clk_core 40.0 clk_pix 40.0 clk_ctl 40.0}
  set setup_uncertainty {clk_core 1.2 clk_pix 1.2 clk_ctl 1.2}
}

foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup [dict get $setup_uncertainty $clock] [get_clocks $clock]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# 5% ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# kit fanout limit
set_max_fanout 8 [current_design]

# clock and reset pins
set domain_ports [get_ports {clk_core clk_pix clk_ctl rst_core_n rst_pix_n rst_ctl_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $domain_ports
set_load 0.010 $domain_ports

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

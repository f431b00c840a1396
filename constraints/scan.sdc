source /opt/signoff/sdc.tcl

set scan_controls [get_ports {scan_en scan_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $scan_controls $scan_inputs]
set_load 0.010 [concat $scan_controls $scan_inputs $scan_outputs]

# One clock a chain, in port order. This list must follow the stitching of the
# layout, or the ports are timed against the wrong clock.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_pix clk_pix clk_ctl}

# the tester takes a fifth of the chain's period on each side
set chain 0
foreach clock $chain_clocks {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set scan_in [get_ports [format {scan_in[%d]} $chain]]
  set scan_out [get_ports [format {scan_out[%d]} $chain]]
  set_input_delay {*}$outside -max $budget $scan_in
  set_input_delay {*}$outside -min 0.0 $scan_in
  set_output_delay {*}$outside -max $budget $scan_out
  set_output_delay {*}$outside -min 0.0 $scan_out
  incr chain
}

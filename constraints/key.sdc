source /opt/signoff/sdc.tcl

set key_outputs [get_ports {key_data[*] key_valid}]
set_load 0.010 $key_outputs

set outside [at_mean_arrival clk_pix]
set_output_delay {*}$outside -max 5.4 $key_outputs
set_output_delay {*}$outside -min 0.0 $key_outputs

source /opt/signoff/sdc.tcl

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $register_inputs
set_load 0.010 [concat $register_inputs $register_outputs]

# the register hub sits across the die
set outside [at_mean_arrival clk_ctl]
set_input_delay {*}$outside -max 10.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 10.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

source /opt/signoff/sdc.tcl

set video_inputs [get_ports {vid_frame vid_line_start vid_line[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $video_inputs
set_load 0.010 $video_inputs

set outside [at_mean_arrival clk_pix]
set_input_delay {*}$outside -max 6.0 $video_inputs
set_input_delay {*}$outside -min 0.0 $video_inputs

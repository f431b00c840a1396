# resets

# Assertion is asynchronous and release passes u_core_reset. One clk_core
# period bounds the pin to both stages, and to the whole domain in shift,
# where scan_mode bypasses the synchronizer. No hold check, as the pin has no clock.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# the same for rst_pix_n through u_pix_reset, within one clk_pix period
set_max_delay 13.468 -ignore_clock_latency -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports rst_pix_n]

# the same for rst_ctl_n through u_ctl_reset, within one clk_ctl period
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_ctl_n]
set_false_path -hold -from [get_ports rst_ctl_n]

# register bridge, clk_ctl to clk_core

set source [get_cells {u_reg_if.bridge_req$*}]
set target [get_cells {u_reg_bridge_core.u_req_sync.stage1$*}]
# Request into a two-flop synchronizer. The bound of one clk_core period only
# keeps its latency, and hold has no meaning between unrelated clocks.
set_max_delay 7.518 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_reg_if.bridge_write$* u_reg_if.bridge_addr[*]* u_reg_if.bridge_wdata[*]*}]
set target [get_cells {u_reg_bridge_core.access_write$* u_reg_bridge_core.access_addr[*]* u_reg_bridge_core.access_wdata[*]*}]
# Write, address and data are loaded with the request and held until the ack
# returns. They are taken two clk_core edges after the request is first
# sampled, so one clk_core period leaves a full period of margin.
set_max_delay 7.518 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_reg_bridge_core.ack$*}]
set target [get_cells {u_reg_if.u_bridge_ack_sync.stage1$*}]
# ack into a two-flop synchronizer, one clk_ctl period for latency
set_max_delay 20.0 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_reg_bridge_core.rdata[*]*}]
set target [get_cells {u_reg_if.reg_rdata[*]*}]
# Read data is loaded with the ack and held until the request falls. It is
# taken two clk_ctl edges after the ack is first sampled.
set_max_delay 20.0 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# status levels

set source [get_cells {u_reg_if.flatten_hold$*}]
set target [get_cells {u_flattener.u_hold_sync.stage1$*}]
# flatten_hold level into a two-flop synchronizer, one clk_core period
set_max_delay 7.518 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_flattener.u_run.flattening$* u_flattener.u_run.hold_taken$* u_flattener.u_run.chords_valid$*}]
set target [get_cells {u_reg_if.u_level_sync.stage1[*]*}]
# Three levels with a synchronizer each. Software reads them as separate
# bits, so their skew does not matter and one clk_ctl period bounds latency.
set_max_delay 20.0 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# status events and line cycle report, into clk_ctl

set source [get_cells {u_run_done_src.req$* u_overrun_src.req$* u_line_ctl_core.u_cycles_src.req$*}]
set target [get_cells {u_reg_if.u_run_done_dst.u_req_sync.stage1$* u_reg_if.u_overrun_dst.u_req_sync.stage1$* u_reg_if.u_cycles_dst.u_req_sync.stage1$*}]
# clk_core requests into synchronizers, one clk_ctl period for latency
set_max_delay 20.0 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_late_line_src.req$*}]
set target [get_cells {u_reg_if.u_late_line_dst.u_req_sync.stage1$*}]
# clk_pix request into a synchronizer, one clk_ctl period for latency
set_max_delay 20.0 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_line_ctl_core.u_cycles_src.req_data[*]*}]
set target [get_cells {u_reg_if.u_cycles_dst.data[*]*}]
# The count is loaded with the request and held until the ack returns. It is
# taken two clk_ctl edges after the request is first sampled.
set_max_delay 20.0 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_reg_if.u_run_done_dst.ack$* u_reg_if.u_overrun_dst.ack$* u_reg_if.u_cycles_dst.ack$*}]
set target [get_cells {u_run_done_src.u_ack_sync.stage1$* u_overrun_src.u_ack_sync.stage1$* u_line_ctl_core.u_cycles_src.u_ack_sync.stage1$*}]
# acks back into clk_core synchronizers, one clk_core period for latency
set_max_delay 7.518 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_reg_if.u_late_line_dst.ack$*}]
set target [get_cells {u_late_line_src.u_ack_sync.stage1$*}]
# ack back into a clk_pix synchronizer, one clk_pix period for latency
set_max_delay 13.468 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# line request and frame start, clk_pix to clk_core

set source [get_cells {u_line_ctl_pix.u_line_src.req$* u_line_ctl_pix.u_frame_src.req$*}]
set target [get_cells {u_line_ctl_core.u_line_dst.u_req_sync.stage1$* u_line_ctl_core.u_frame_dst.u_req_sync.stage1$*}]
# requests into synchronizers, one clk_core period for latency
set_max_delay 7.518 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_line_ctl_pix.u_line_src.req_data[*]*}]
set target [get_cells {u_line_ctl_core.u_line_dst.data[*]*}]
# The line number is loaded with the request and held until the ack returns.
# It is taken two clk_core edges after the request is first sampled.
set_max_delay 7.518 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_line_ctl_core.u_line_dst.ack$* u_line_ctl_core.u_frame_dst.ack$*}]
set target [get_cells {u_line_ctl_pix.u_line_src.u_ack_sync.stage1$* u_line_ctl_pix.u_frame_src.u_ack_sync.stage1$*}]
# acks back into clk_pix synchronizers, one clk_pix period for latency
set_max_delay 13.468 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# line done, clk_core to clk_pix

set source [get_cells {u_line_ctl_core.u_done_src.req$*}]
set target [get_cells {u_line_ctl_pix.u_done_dst.u_req_sync.stage1$*}]
# request into a synchronizer, one clk_pix period for latency
set_max_delay 13.468 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_line_ctl_core.u_done_src.req_data[*]*}]
set target [get_cells {u_line_ctl_pix.u_done_dst.data[*]*}]
# The line number is loaded with the request and held until the ack returns.
# It is taken two clk_pix edges after the request is first sampled.
set_max_delay 13.468 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells {u_line_ctl_pix.u_done_dst.ack$*}]
set target [get_cells {u_line_ctl_core.u_done_src.u_ack_sync.stage1$*}]
# ack back into a clk_core synchronizer, one clk_core period for latency
set_max_delay 7.518 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

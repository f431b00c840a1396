include = "signoff/trough_msk16.limits.toml"
name = "trough_msk16"
design = "build/msk16/design.json"

[vars]
build = "build/msk16/trough_msk16"
source = "build/msk16/src"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the layout is a metal-only change of the one that the flow builds: the vid_frame and
# vid_line_start pin registers leave the clk_pix reset for tie nets
[frozen]
start = "build/msk16/base/trough_msk16.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the change touches 4 nets, and the router may move a few neighbours to make way
[[goal]]
figure = "nets_rerouted"
max = 12

# the outline's die-area goal, fixed at the derivative's RTL freeze, stands in the included limits


# Synthesis holds the vid_frame and vid_line_start pin registers inverted, since in the line
# control of the released layouts they reset high. The metal-only change took them out of reset,
# so no reset state tells the check their polarity. make signoff proves the final netlist equal to
# the RTL with its own equivalence check.
[[retimed]]
registers = ["u_line_ctl_pix.frame_pin", "u_line_ctl_pix.line_start_pin"]
reason = "inverted by synthesis and taken out of reset by the metal-only change, so unpaired by reset state; proved by the project's equivalence check"

[[mode]]
name = "func"
sdc = ["$source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the chord banks take the bench's model, which can overwrite chord words for the overflow runs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "$source/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains after the first placement"

[timing]
max_fanout = 8

# scan ports, against the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# functional ports keep their budgets while the tester shifts
[[timing.port]]
name = ["vid_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["key_*"]
modes = ["shift"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# resets

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer u_pix_reset"

[[crossing]]
scheme = "reset"
from = ["rst_ctl_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer u_ctl_reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pix_n", "rst_ctl_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives each domain's reset directly"

# register bridge

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.bridge_req"]
to = ["u_reg_bridge_core.u_req_sync.stage1"]
reason = "four-phase request into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.bridge_write", "u_reg_if.bridge_addr", "u_reg_if.bridge_wdata"]
to = ["u_reg_bridge_core.access_write", "u_reg_bridge_core.access_addr", "u_reg_bridge_core.access_wdata"]
reason = "held under the request and taken once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge_core.ack"]
to = ["u_reg_if.u_bridge_ack_sync.stage1"]
reason = "four-phase acknowledge into clk_ctl"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge_core.rdata"]
to = ["u_reg_if.reg_rdata"]
reason = "held under the acknowledge and taken once the synchronized acknowledge is seen"

# status levels

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.flatten_hold"]
to = ["u_flattener.u_hold_sync.stage1"]
reason = "control level into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_flattener.u_run.flattening", "u_flattener.u_run.hold_taken", "u_flattener.u_run.chords_valid"]
to = ["u_reg_if.u_level_sync.stage1"]
reason = "status levels into clk_ctl, each read as a bit of its own"

# status events

[[crossing]]
scheme = "synchroniser"
from = ["u_run_done_src.req", "u_overrun_src.req", "u_late_line_src.req", "u_line_ctl_core.u_cycles_src.req"]
to = ["u_reg_if.u_run_done_dst.u_req_sync.stage1", "u_reg_if.u_overrun_dst.u_req_sync.stage1", "u_reg_if.u_late_line_dst.u_req_sync.stage1", "u_reg_if.u_cycles_dst.u_req_sync.stage1"]
reason = "four-phase event and report requests into clk_ctl"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.u_run_done_dst.ack", "u_reg_if.u_overrun_dst.ack", "u_reg_if.u_late_line_dst.ack", "u_reg_if.u_cycles_dst.ack"]
to = ["u_run_done_src.u_ack_sync.stage1", "u_overrun_src.u_ack_sync.stage1", "u_late_line_src.u_ack_sync.stage1", "u_line_ctl_core.u_cycles_src.u_ack_sync.stage1"]
reason = "their four-phase acknowledges back to the source"

[[crossing]]
scheme = "qualified"
from = ["u_line_ctl_core.u_cycles_src.req_data"]
to = ["u_reg_if.u_cycles_dst.data"]
reason = "line cycle count held under the request and taken once the synchronized request is seen"

# line control

[[crossing]]
scheme = "synchroniser"
from = ["u_line_ctl_pix.u_line_src.req", "u_line_ctl_pix.u_frame_src.req", "u_line_ctl_core.u_done_src.req"]
to = ["u_line_ctl_core.u_line_dst.u_req_sync.stage1", "u_line_ctl_core.u_frame_dst.u_req_sync.stage1", "u_line_ctl_pix.u_done_dst.u_req_sync.stage1"]
reason = "four-phase line request, frame start and line-done requests"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_ctl_core.u_line_dst.ack", "u_line_ctl_core.u_frame_dst.ack", "u_line_ctl_pix.u_done_dst.ack"]
to = ["u_line_ctl_pix.u_line_src.u_ack_sync.stage1", "u_line_ctl_pix.u_frame_src.u_ack_sync.stage1", "u_line_ctl_core.u_done_src.u_ack_sync.stage1"]
reason = "their four-phase acknowledges back to the source"

[[crossing]]
scheme = "qualified"
from = ["u_line_ctl_pix.u_line_src.req_data", "u_line_ctl_core.u_done_src.req_data"]
to = ["u_line_ctl_core.u_line_dst.data", "u_line_ctl_pix.u_done_dst.data"]
reason = "line numbers held under the request and taken once the synchronized request is seen"

# sorter overflow

[[crossing]]
scheme = "synchroniser"
from = ["u_sorter_overflow_src.req"]
to = ["u_reg_if.u_sorter_overflow_dst.u_req_sync.stage1"]
reason = "four-phase sorter-overflow event request into clk_ctl, as the other status events"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.u_sorter_overflow_dst.ack"]
to = ["u_sorter_overflow_src.u_ack_sync.stage1"]
reason = "its four-phase acknowledge back into clk_core"

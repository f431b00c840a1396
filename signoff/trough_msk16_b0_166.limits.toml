kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the 166.7 MHz grade: clk_core at 6.000 ns with 3% setup uncertainty; every other clock,
# budget and goal is stepping B0's
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.0
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "vid_*"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "key_*"
modes = ["func"]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_line_cycles"
max = 656

[[goal]]
figure = "bench_key_latency"
max = 8

# outline of trough_msk16, kept by the drop-in grade: 2642.40 x 1761.48 um
[[goal]]
figure = "die_area_um2"
min = 4652500
max = 4656500

# power of the workload in the functional mode at the typical corner, held at B0's goal: B0's
# layout draws 12.04 mW with clk_core at 6.000 ns
[[goal]]
figure = "power_mw"
max = 14.0

[power]
mode = "func"
corner = "typ_1p20V_25C"

kind = "block"
kit = "ihp-sg13g2"

# ceiling of twice the 29,000-cell estimate before scan; the deeper tables add only address and field bits
cells = 58000

[limits]
# 2% at 1.25 times full-load power, and static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# register interface clock, divided from clk and edge-aligned with it
[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# core clock at 117.5 MHz, where the 1024x64 read fits one cycle
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

# streams, with the parser and queue manager abutting
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.1, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# register interface, with the control hub across the die
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.1, 9.4]
output_ns = [0.0, 9.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

# tester strobes at a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained rate, one 64-byte frame every four cycles
[[goal]]
figure = "bench_frame_cycles"
max = 4.0

# first beat in to first beat out, three labels, no bank conflict
[[goal]]
figure = "bench_latency_cycles"
max = 20

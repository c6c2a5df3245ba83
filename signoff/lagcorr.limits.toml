kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 17.392
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk", "aclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "vis_*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

[[goal]]
figure = "bench_block_cycles"
max = 4700

[[goal]]
figure = "die_area_um2"
max = 2411200

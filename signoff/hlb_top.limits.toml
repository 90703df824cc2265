kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.5

[power]
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.02856]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.05712]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.808
uncertainty_ns = [0.008, 0.11424]

[[timing.clock]]
name = ["ctl*_clk_div2"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.05712]
optional = true

[[timing.clock]]
name = ["ctl*_clk_div4"]
modes = ["func"]
period_ns = 3.808
uncertainty_ns = [0.008, 0.11424]
optional = true

[[timing.clock]]
name = ["clk_cfg"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["rq*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["pc*_cmd*", "pc*_cpl*"]
modes = ["func"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["pc*_sts*"]
modes = ["func"]
input_ns = [0.0, 1.900]
output_ns = [0.0, 1.900]

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_requests_per_cycle"
min = 4.0

# Outline at the starting utilization of 62% at the top and 68% in the four partitions, 2:1
[[goal]]
figure = "die_area_um2"
max = 100000
